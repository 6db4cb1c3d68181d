Full sign-off of both levels
============================

Both levels were built from a clean checkout with ``make signoff`` and then
signed off in full, bank first, since the top's ``levels`` check reads the
bank's run. Three rounds were needed.

First round
-----------

The first ``make signoff`` (commit 8ec67f2) built both layouts in about ten
minutes but ran no sign-off at all: ``signoff-uoc_bank`` and
``signoff-uoc_top`` were listed as phony targets, and make skips pattern rules
for phony targets (``make[1]: Nothing to be done for 'signoff-uoc_bank'``). The
Makefile now leaves them off ``.PHONY``.

Second round
------------

With that fixed (commit eb59c8e) the bank passed every check and the top
failed four:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed1, seed2, seed3: %Error: uoc_bank_backptr.sv:88:
         Assertion failed in uoc_tb.dut.u_u_bank1.u_backptr
   FAIL  crossings    6 of 9 items passed
         fail qualified/u_apb_regs.request_word: scan_out[31] takes u_apb_regs.request_word ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 6.7713 % (at most 1.5), 47.4 mV at u_line_ctl.u_queue.g_macro[2].u_rf.u_macro
   FAIL  levels       0 of 1 items passed

At the top, gate-level runs simulate the banks as RTL from a random start, and
the banks' assertions fired on that arbitrary state before the reset reached
them. The assertions now start once the bank has seen four cycles of reset;
synthesis drops the counter that arms them, and the bank's netlist came out
byte for byte the same.

The stitcher had put a different APB register at the end of the APB domain's
chain, so the crossing entry for the scan output missed it and the entry for
the held request data took the path. The scan output entry now comes first and
names the whole APB register block.

The drop sat on the build queue macros. Each drew 4.4 mW, almost all of it the
placeholder energy of the kit's fake SRAM view, on top of the specified 0.7 mW.
Sign-off now reads the SRAMs through run-time copies of their views whose
energy tables are zero (``flow/macro_power.py``), so each macro draws exactly
its specified power, as the requirements ask for the drop analysis. Timing,
pins and every other table are the kit's.

``levels`` failed because the bank's RTL had changed after the bank's run.

Third round
-----------

Commit b760c6f, bank and top signed off in turn from the same build (runs
``uoc_bank_signoff_b760c6f`` and ``uoc_top_signoff_b760c6f``).

==========================================  ==================  ==================
Figure (third round)                        ``uoc_bank``        ``uoc_top``
==========================================  ==================  ==================
verdict                                     SIGNOFF PASS, 27    SIGNOFF PASS, 29
                                            checks passed       checks passed
setup slack, worst mode and corner          +55.0 ps            +19.0 ps
hold slack, worst mode and corner           +7.4 ps             +11.9 ps
clock latency / skew, own registers         294 / 22 ps         455 / 33 ps
static IR drop (limit)                      0.49% (1.0%)        1.20% (1.5%)
power, workload                             15.3 mW             73.0 mW
placed cells                                17,687              26,206
synthesized cells                           13,376              14,571
mutants caught (all / control)              27 of 30 / 18 of    29 of 30 / 20 of
                                            20                  20
DRC, LVS, router violations                 0, pass, 0          0, pass, 0
==========================================  ==================  ==================

The project's checks on the same build (``make checks``):

.. code-block:: text

   flat_timing:   clock insertion 483.84 ps (at most 595) at u_bank2/u_fill.lower[20]$_DFF_P_/CLK, late 517.85
   flat_timing:   clock skew  43.50 ps (at most 100) over 14157 registers
   flat_timing:   setup slack     8.95 ps
   flat_timing: PASS at the slow corner
   flat_timing:   hold slack      7.42 ps
   flat_timing: PASS at the fast corner
   scan_shift: PASS (uoc_top, 32 chains)
   reset_x: PASS
   targets: PASS

Flat setup slack at the slow corner is 8.95 ps, below the top's own +19.0 ps,
because flat timing sees the banks' registers at their routed arrival rather
than through the bank's Liberty view. It is the thinnest margin in the design.

Not run or not judged here: antennas (the kit has no antenna rules), power and
drop rest on the specified macro power and on typical-only SRAM views, so they
are estimates, and DRC ran on a sample of windows as the sign-off command
chooses them.
