Bank: first route to the final database
=======================================

The bank ran from synthesis to GDS and its views in under a minute on six
threads. Global routing left no overflow (every edge above its adjusted
capacity still had free tracks), and detailed routing closed.

.. image:: bank_6_final.png

Two faults showed on the way.

The first route ended with two spacing violations on M4, each between two
macros standing back to back:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_data.g_macro\[1\].u_data.u_macro inst:u_data.g_macro\[2\].u_data.u_macro
       bbox = (50.0920, 39.6480) - (50.1120, 123.6480) on Layer M4

Snapping to the site grid had left the two macros 20 nm apart, and their M4
obstructions cover them whole. The floorplan now keeps 0.216 um between
macros back to back, and the route closes with no violation.

The timing report after detailed routing first showed a hold miss of 31 ps on
``fill_data[19]`` at the slow corner. The router's timer sees no wires until
the extraction is written and read back as SPEF, so that report timed a clock
tree without wire delay. The route and final stages now write the database,
extract, write the SPEF and read it for each corner before they report.

The repairs were also run with the router's crosstalk buffering off. The
bank's netlist came out the same, buffer for buffer, so it costs nothing here.
It stays off for the top, where hardened blocks make it buffer more. The two
columns below are the runs ``bank_first_route`` and ``bank_route``.

=================================  =============  =================
Figure                             first route    route after fixes
=================================  =============  =================
setup WNS, slow, flow (ps)         +23.1          +23.8
hold WNS, flow (ps)                +5.1           +7.6
router violations                  2              0
cell and macro area (um2)          11,175         11,096
=================================  =============  =================

Sign-off's placement, macros, grid, routing, parasitics, corners, slack,
clocks and electrical checks then passed on this database (run
``bank_route_signoff``):

=============================  ===========
Sign-off figure                Value
=============================  ===========
setup slack, func, SS (ps)     +37.5
hold slack, func, FF (ps)      +8.4
clock latency, SS (ps)         274
clock skew (ps)                32
utilization                    54.9%
placed cells                   17,211
router violations              0
=============================  ===========

Not run here: antenna, DRC, LVS, power, IR drop, the logic checks and the
function checks. The macro paths rest on their typical-only views, so their
slack is an estimate.
