Bank: first placement
=====================

The first legal placement of the bank, with its six macros along the north
edge and all signal pins on the east edge, put the logic into the east half of
the die, between the macro row and the pins, and left the strip below the
west macros nearly empty:

.. image:: bank_3_2_detail.png

Every macro pin was reached, and a global route of the placement left no
overflow. The fullest global-route cells, at capacity but with free tracks,
are horizontal ones between x = 140 and 160 um, y = 60 and 120 um: the strip
between the tag macro and the east edge, where the tag's pins and the lookup
and fill pins meet.

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:18 usage:17 congestion:1
       bbox = (114.0000, 31.3500) - (114.5700, 31.9200) on Layer -

At the slow corner with ideal clocks, every functional path met, but the ends
of the scan chains missed their output budget: the stitch ends a chain where
its last flop stands, up to 80 um from the ``scan_out`` pin.

.. code-block:: text

   Startpoint: u_fill.upper[80]$_DFF_P_
   Endpoint: scan_out[0] (output port clocked by clk)
             -92.749   slack (VIOLATED)

Placement now runs a setup repair after the electrical repair, which buffers
those wires. The worst path is then the response register's input from the
expansion logic. The two columns are the runs ``bank_place_no_repair`` and
``bank_place``.

=====================================  ===========  ==============
Placement, slow corner, ideal clocks   no repair    setup repair
=====================================  ===========  ==============
setup WNS (ps)                         -92.7        +74.9
setup TNS (ps)                         -93.1        0
failing endpoints                      2            0
cell and macro area (um2)              10,911       10,894
=====================================  ===========  ==============

The placement target was a WNS within 62 ps of the 1.25 ns period, so there is
room for the clock tree. Not checked at this stage: hold, which the clock tree
stage repairs.
