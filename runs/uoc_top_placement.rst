Top: first floorplan and placement
==================================

The top is 411.59 x 269.19 um (1.53:1). The four banks (165.24 x 124.2 um
each) stand at the corners, the east pair mirrored, with an 80.03 um spine
between the columns and an 11.93 um channel between the rows. Because the
height follows from the width and the aspect, the bank stack leaves bands of
4.2 and 4.6 um along the south and north edges. The channel and the bands
outside the spine carry soft blockages, so they take repeaters only. The
banks were read from the frame's abstract and timing views of the routed
bank, copied aside so that the top's runs left the bank's stages alone.

.. image:: uoc_top_3_2_detail.png

The page table's two macros face each other across a 10 um gap at the channel.
The eight build queue macros did not fit the plan's two columns of four. A
column is 112 um tall, and the 66 um between the south banks' response pins
and the channel is the only stretch of the spine that no response bus has to
cross on M4. The queue therefore stands in two rows of four, each row as two
facing pairs around a shared channel for the queue logic and its hold buffers.

Three changes came from the first placements:

- With 10 um pair channels, the global route put 152 gcell edges over their
  adjusted capacity, all at the queue's pin edges. 15 um channels, as the
  bank uses, brought that to 61 (on the first netlist).
- pdngen dropped 44 vias between the macros' M4 rails and the M5 straps, at
  the east end of the MY page table macro and of two queue macros. The check
  that moves a macro off a strap looked at the VSS strap alone. It now covers
  the VSS and VDD pair (0.312 um), and no via is dropped.
- The remaining hot spots are M6 over the inner queue macros, where wires from
  one pair's logic cross to the other pair's pins. Spreading the two rows to
  the limits (an 8.7 um gap instead of 2.2 um) and halving the spine's M6
  straps (21.6 um pitch) relieved them. The row gap alone, on the final
  netlist:

.. code-block:: text

   rows 2.2 um apart:  [INFO GRT-9010] 42 gcell edges exceed the adjusted capacity by 42 tracks; all have free tracks.
   rows 8.7 um apart:  [INFO GRT-9010] 12 gcell edges exceed the adjusted capacity by 12 tracks; all have free tracks.

The final placement, at the slow corner with ideal clocks (runs
``uoc_top_place_rows_tight`` and ``uoc_top_place``):

=============================================  ===============  ===============
Placement (``uoc_top-place``)                  queue rows       queue rows
                                               2.2 um apart     8.7 um apart
=============================================  ===============  ===============
setup WNS after global placement (ps)          -72.9            -61.7
setup TNS after global placement (ps)          -84.4            -77.6
setup WNS after repair and legalisation (ps)   +125.9           +111.5
gcell edges over the adjusted capacity         42               12
overflow against the real capacity             0                0
=============================================  ===============  ===============

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M6              497236        162929           32.77%             1 /  0 /  7
   Total          5289270        974453           18.42%             2 /  1 / 10
   [INFO GRT-9011] Tightest area (217.7, 63.8) (220.0, 66.1) um: 107% of what detailed routing can fill; 0.1% of the die is above 100%.

The worst path before repair runs from the builder's line registers to the
queue macros' write data (``u_line_ctl.u_builder.line_start[35]`` to
``g_macro[2]``), 25 gates deep. After repair the worst path is inside the
builder, at +111.5 ps. The constraint, macro and supply checks pass in both
modes, and the floorplan targets pass (outline, keep-outs, channels, pin
sides, routing layers).

Not checked yet: the clock tree, hold, routing and static IR drop. The slack
rests on the bank's abstract and on typical-only SRAM views, so it is an
estimate. The scan chain target fails inside the bank's netlist, where repair
put inverter pairs on the scan enable and the check follows buffers alone.
That fault lies outside the top's floorplan.
