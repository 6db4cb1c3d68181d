Top: route, GDS and sign-off of the layout
==========================================

With the new clock tree the top ran from placement to GDS in about three
minutes on four threads. Two faults showed on the way, one in the router and
one in the GDS.

.. image:: uoc_top_6_final.png

Strap ends at the east banks
----------------------------

The first detailed route stopped with 51 violations (19 shorts, 18 spacing,
13 end-of-line and one cut spacing), every one of them at x = 245.65 to
245.81 um, the pin edge of the two mirrored banks:

.. code-block:: text

   violation type: Short
       srcs: net:_2998_ net:VDD
       bbox = (245.6530, 152.5120) - (245.7040, 152.5440) on Layer M6
   [WARNING DRT-9910] 51 violations are left after 5 rounds; this layout does not close.

They repeat every 21.6 um, the pitch of the spine's M6 straps. The core grid
ran its VDD straps up to 245.704 um, 0.1 um from the bank edge, right where
the wires into the bank pins leave M4 to M6. On the west side the straps
happened to stop 2.4 um short. The bank grid now has a halo of 1.08 um (the
most that the rows beside the banks allow), which cuts the straps back to
244.09 um, and the route closes with no violation. The 45 south-edge pins that
sit in line with M5 straps and the M6 crowding over the inner build queue
macros (21 to 144 gcell edges one track over the adjusted capacity in the
runs below, all with free tracks) gave no violation in any route.

Banks streamed out of place
---------------------------

The first GDS failed LVS on the two mirrored banks:

.. code-block:: text

   fail gds/cells: 4 cells differ between the GDS and the database: u_bank1 (uoc_bank) is not at its place in the GDS,
     u_bank3 (uoc_bank) is not at its place in the GDS, only the GDS has a uoc_bank at 245.808 140.352 um, ...

The merge log showed the cause: ``Macro not found in LEF file: uoc_bank -
creating dummy macro``. The layout reader looks for a relative LEF path from
the DEF's folder, so the bank abstract (``build/uoc_bank/uoc_bank.lef``) was
never read. Without its size a mirrored bank was drawn from its DEF origin
towards the west, 165 um from its place. The merge now makes every LEF path
absolute and stops if a file is missing. The bank's own GDS takes only kit
LEFs and is unchanged.

Build port paths and hold after extraction
------------------------------------------

The builder then moved its wide run-start compares next to the build port.
With the flow as above the top still met setup at sign-off, by 9.7 ps, but
flat timing missed by 1.4 ps on the same path:

.. code-block:: text

   Startpoint: build_uops[0] (input port clocked by clk)
   Endpoint: u_line_ctl.u_builder.group_far[2]$_DFF_P_
    625.00 1101.23 v input external delay
             -1.39   slack (VIOLATED)

The port budget counts from the mean clock arrival of the registers, and in
flat timing most of those are bank registers, clocked 13 ps later than the
top's once routed. The top now repairs setup with 20 ps in hand.

Hold at the fast corner fell from the repair's 10 ps at global route to 3.2 ps
on the extracted wires, on the snoop inputs into the sequencer's port
registers, which sit behind a clock gate and are clocked 38 ps after the
port's reference. After detailed routing the top now runs the router's own
repair on extracted wires (a hook, with a hold margin of 10 ps). It added 419
hold buffers, routed them, and left no violation.

The two columns are the runs ``uoc_top_builder_flat_miss`` and
``uoc_top_route_signoff``.

==========================================  =================  =================
Same netlist, after route                   setup margin 0     setup margin 20,
                                                               routed repair
==========================================  =================  =================
setup slack, sign-off, func SS (ps)         +9.7               +27.3
hold slack, sign-off, func FF (ps)          +3.7               +13.8
flat setup slack, slow (ps)                 -1.4               +9.3
flat hold slack, fast (ps)                  +6.8               +8.5
cell and macro area (um2)                   87,502             87,313
==========================================  =================  =================

Results
-------

The runs below were made from commit 1a48cf0 in an export of the repository,
because other units' uncommitted RTL was in the working tree. The bank is its
routed database of the last bank sign-off, before the fill change of
f03a013 (views, GDS and register latency copied aside, so that no bank stage
was rebuilt).

==========================================  ====================
Top, commit 1a48cf0                         value
==========================================  ====================
setup slack, sign-off, func SS              +27.3 ps
hold slack, sign-off, func FF               +13.8 ps
clock latency, sign-off, top registers      428 ps
clock skew, sign-off, top registers         23.2 ps
port skew, sign-off                         14.7 ps
router violations                           0
placed cells                                25,167
hold buffers, clock cells                   5,648, 187
Vt mix                                      79% RVT, 21% LVT, no SLVT
utilization (cells, taps, macros)           79.3%
==========================================  ====================

Sign-off's placement, macros, grid, routing, parasitics, corners, slack,
clocks, electrical, sdc, constrained and exceptions checks pass on this
database. Every netlist from synthesis to the final DEF has no cell outside
the approved list.

Flat timing with four copies of the routed bank:

=================================  ===========  ===========
Flat timing                        slow         fast
=================================  ===========  ===========
setup slack (ps)                   +9.3         +278.2
hold slack (ps)                    +16.1        +8.5
clock insertion (ps)               474.5        265.6
clock skew (ps)                    53.5         35.2
top registers, mean latency (ps)   428.1        238.9
bank registers, mean latency (ps)  447.8        244.3
=================================  ===========  ===========

Sign-off's DRC and LVS then passed on the merged GDS:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 451 s
   PASS  drc          3 of 3 items passed, 3097 s
           note: the deck ran on 227 of the die's 1134 windows; --seed draws others
           note: 114141 markers lie in 15 rules that stock blocks break too, and are not judged

LVS traced the top's metal to the pins of the cells, the SRAMs and the banks.
It does not look inside a bank, which the bank's own run checks, and takes the
SRAMs as black boxes with their LEF pins.

Not run here: antenna, power, static IR drop, the logic and function checks,
the scan shift simulation of the top, and DRC on the other 907 windows of the
die. The flat figures come from a copy of
the project's flat check under ``build/``, changed as the clock tree record
says. The SRAM paths rest on typical-only views, so their slack is an
estimate. Hold buffers are 22% of the top's cells. 1,464 of them lie on paths
from input ports, whose minimum delay of 0 ps counts from the reference
register while the capturing register takes the late clock, about 50 ps apart
at a latency of 430 ps with 5% derates. Most of the others stand in front of
register inputs.
