First synthesis of both levels and the line size
================================================

The first synthesis of the complete RTL at both levels, with ``SLOTS`` at 8,
came out below the plan's estimates at both levels. The plan's estimates
include the hold buffers that the approved list needs, since it has no delay
cells, so they are compared with the placed and routed counts as well.

=====================  ==========  ===========================  ========
Level                  Synthesis   Placed cells, final layout   Estimate
=====================  ==========  ===========================  ========
``uoc_bank`` (each)    13,216      17,211 (1,942 hold buffers)  21,000
``uoc_top`` (own)      13,230      see the top's run records    15,000
=====================  ==========  ===========================  ========

The bank figures come from the first bank synthesis (the record "Bank: first
synthesis and the outline") and the bank's sign-off run of the routed layout
(run ``bank_route_signoff``, ``placed_cells``, taps and fill not counted). The
top figure is its synthesis with the bank as a black box. Cells of the top by
unit:

==================  ======
Unit                Cells
==================  ======
``u_line_ctl``      7,308
``u_return``        1,552
top level           1,271
``u_counters``      1,128
``u_return_south``    774
``u_return_north``    774
``u_apb_bridge``      198
``u_apb_regs``        137
``u_steer``            77
``u_core_reset``       11
total               13,230
==================  ======

Choice of SLOTS
---------------

``SLOTS`` sets the stored line, the expansion and every response bus, and the
requirements accept 6 to 8. A smaller value would only move the counts further
below the estimates and cut the throughput to 6 or 7 micro-ops a cycle. The
counts at 8 are the ones nearest the estimates, so ``SLOTS`` stays at 8, and
the sustained workload delivers 8.000 micro-ops per cycle (bench run
``test=workload``).

Not checked here: the counts are from the first full synthesis. Later RTL
fixes moved them by less than 2%.
