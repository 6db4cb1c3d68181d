Bank: first synthesis and the outline
=====================================

The first synthesis of the complete bank RTL gave 13,216 cells, 2,900 of them
registers, and 1,664 um2 of cells beside 8,578 um2 of macros. It meets the
1.25 ns clock by the synthesis estimate at the slow corner, with RVT and LVT
cells only. Cells by unit, from the unit path that every cell keeps in the
flat netlist:

==============  ======  ==================================================
Unit            Cells   Holds
==============  ======  ==================================================
``u_data``      6,718   data macros, expansion, PC and target rebuild, response register
``u_state``     2,290   valid bits and pseudo-LRU state
``u_fill``      1,193   fill buffer and sequence
``u_tag``         533   tag macro, compare and way select
``u_backptr``     267   back-pointer macro and its arbiter
bank level      2,215   logic optimised across units, mostly flop output inverters
total           13,216
==============  ======  ==================================================

That is well under the 21,000 of the plan, which held room for the hold
buffers. The outline was sized from it: 1,664 um2 of cells, 210 um2 more for
the scan flops (SDFH is 0.073 um2 larger than DFFHQN), about 300 um2 of hold
buffers, 90 um2 of taps and about 250 um2 for the tree and repair come to
about 2,500 um2. With the macros that is 11,100 um2, and 54% of it gives
20,500 um2.

The macro row needs 155.7 um of width (five 16.72 um macros, the 33.25 um tag
macro, two 15 um channels, one 8 um channel and the core margin), and the
strip east of the tag needs room for the tag's pin edge and the lookup pins.
The first outline of 163.08 x 125.55 um left that strip 5.9 um wide, so the
outline became 165.24 x 124.2 um (1.33:1, 20,523 um2), which leaves 8 um.

======================  ===============  ===============
Figure                  163.08 x 125.55  165.24 x 124.2
======================  ===============  ===============
core area (um2)         20,164           20,211
east strip (um)         5.9              8.0
strip below row (um)    41.0             39.1
utilization, floorplan  53%              53%
utilization, final      --               55%
======================  ===============  ===============

Not checked here: the cell count is the synthesis estimate, before the scan
swap and repairs, and the unit split of the bank level's 2,215 cells is not
known.
