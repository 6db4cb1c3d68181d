937.5 MHz grade: release run
============================

A fresh clone of commit 612fede, with an empty build folder, ran one call of
``make signoff-938 SIGNOFF_ARGS=--release`` and then ``make handoff-938``, on
2026-12-21. Nothing was pulled into the clone during the run. The call built
both levels of the grade from release 1.1's sources, and beside them release
1.x's layouts and top abstract, whose DEFs and netlists it held to
``eco/release_1_0.sha256``. It then signed off the bank and the top and ran
the project's checks on the grade's layouts. After the hand-off, release 1.x's
own checks (``make checks``) ran on the rebuilt release 1.0 layouts, each
level read through sign-off's extraction (``signoff run --only parasitics``)
in place of a whole sign-off run.

==========================================================  ==========  ==========
Step                                                        Start       Time
==========================================================  ==========  ==========
the grade's layouts of both levels                          18:09       24 min
release 1.x's layouts, top abstract and start check         18:09       23 min
sign-off of ``uoc_bank_938``                                18:33       33 min
sign-off of ``uoc_top_938``                                 19:06       47 min
the project's checks on the grade's layouts                 19:53       18 min
``make handoff-938``                                        20:11       11 min
==========================================================  ==========  ==========

Times are UTC, read from the run's log and the times of its files. The call
took 122 minutes. The first two rows ran side by side, and for the first 21
minutes a CI run of the same commit, from another clone, shared the machine
(13 of 13 passed in 1,237 s). Every layout step runs on a pinned thread
count, so the load changed none of the results: the layouts equal those of
the working build's sign-off runs, whose figures the record check compared.

The project's checks passed in full: approved cells in every netlist and DEF
of both levels (0 outside the list), the Vt mix (SLVT 4.7% and 13.6%), scan
shift through all 6 and 32 chains with the spare flops in them, the
four-state reset from X on the RTL and from X and from ones on both routed
netlists, the floorplan and scan targets, flat timing through both levels,
the worst paths, the ECO equivalence cases (NOT-EQUIVALENT on both damaged
netlists, as they must be), the pin check against release 1.x's top
abstract and its moved-pin case, and the spare checks with their case:

.. code-block:: text

   flat_timing:   setup slack    21.70 ps
   flat_timing:   clock insertion 458.57 ps (at most 595) at u_bank2/u_data.expand_count[1]$_DFF_P_/CLK, late 491.32
   flat_timing:   clock skew  54.97 ps (at most 100) over 14327 registers, earliest spare_core10_sdfh_0/CLK
   flat_timing: PASS at the slow corner
   flat_timing:   hold slack     10.07 ps
   flat_timing: PASS at the fast corner
   pins: PASS, 1397 signal pins and the size 411.588 x 269.19 equal to build/uoc_top/uoc_top.lef
   check-pins-case: refused, as it must be
   spares: PASS uoc_bank, 575 spares in 23 clusters, 2.77% of 20748 logic cells, 23 flops on chains of at most 488, reach within 33.5 um
   spares: PASS uoc_top, 850 spares in 34 clusters, 3.37% of 25243 logic cells, 34 flops on chains of at most 375, reach within 37.1 um
   check-spares-case: the layout without spares was refused, as it must be

Two earlier calls stopped. The first, of commit 8bfa70d, ended after 48
seconds: run under ``make -j 2``, release 1.0's start check ran beside the
layouts that it hashes and found none ("the start is not release 1.0 as
listed"); commit 612fede runs it after them. The second, of commit 612fede,
signed the bank off in every check but ``faults``, whose two patches only
``grade-sources`` had made ("patch: there is no file
build/g938/faults/kept_line_rewrite.patch"); commit 02ddd53 makes them for
the sign-off runs. It was stopped there.

Verdicts
--------

Both configurations gave SIGNOFF PASS with ``--release``, and
``signoff/pending`` was empty. The excerpts were written from each run's
``report.json`` (``build/g938/signoff``) by ``runs/excerpt.py``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  bench        15 of 15 items passed, 1270 s
   PASS  coverage     3 of 3 items passed, 1093 s
   PASS  mutants      2 of 2 items passed, 1360 s
   PASS  gatesim      24 of 24 items passed, 1283 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  rtl          7 of 7 items passed, 1338 s
   PASS  structure    6 of 6 items passed, 51 s
   PASS  crossings    2 of 2 items passed, 184 s
   PASS  placement    4 of 4 items passed, 27 s
   PASS  macros       11 of 11 items passed, 96 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  routing      6 of 6 items passed, 994 s
   PASS  power        3 of 3 items passed, 1033 s
   PASS  ir           2 of 2 items passed, 1168 s
   PASS  drc          3 of 3 items passed, 1326 s
   PASS  lvs          7 of 7 items passed, 181 s
   PASS  corners      11 of 11 items passed, 105 s
   PASS  slack        36 of 36 items passed, 105 s
   PASS  clocks       10 of 10 items passed, 431 s
   PASS  electrical   13 of 13 items passed, 103 s
   PASS  sdc          20 of 20 items passed, 436 s
   PASS  constrained  19 of 19 items passed, 431 s
   PASS  exceptions   3 of 3 items passed, 431 s
   N/A   levels       0 of 0 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 615 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS uoc_bank_938: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  bench        16 of 16 items passed, 1394 s
   PASS  coverage     3 of 3 items passed, 1308 s
   PASS  mutants      2 of 2 items passed, 2393 s
   PASS  gatesim      24 of 24 items passed, 1581 s
   PASS  equiv        6 of 6 items passed, 255 s
   PASS  rtl          6 of 6 items passed, 1160 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  crossings    8 of 8 items passed, 336 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  macros       15 of 15 items passed, 1300 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  routing      6 of 6 items passed, 1230 s
   PASS  power        4 of 4 items passed, 1300 s
   PASS  ir           2 of 2 items passed, 1509 s
   PASS  drc          3 of 3 items passed, 2842 s
   PASS  lvs          7 of 7 items passed, 584 s
   PASS  corners      11 of 11 items passed, 336 s
   PASS  slack        36 of 36 items passed, 329 s
   PASS  clocks       16 of 16 items passed, 907 s
   PASS  electrical   13 of 13 items passed, 326 s
   PASS  sdc          21 of 21 items passed, 910 s
   PASS  constrained  19 of 19 items passed, 908 s
   PASS  exceptions   3 of 3 items passed, 907 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       0 of 0 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS uoc_top_938: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each run with the rows that the sign-off runs of
the working build wrote (commits 27e4c64 and 04f0474, the latter's top then
without the grid fix): 22 figures of the bank and 24 of the top lay within
2%, and every figure that both runs gave is equal. The bank's one surviving
mutant is release 1.x's, the third-run flag of slot 7 stuck at 1
(``uoc_bank_data.sv`` line 97), which changes no PC or target of a line; the
bar is 26 of 30.

Figures
-------

==========================================  ==============  ==============
Figure                                      ``uoc_bank``    ``uoc_top``
                                            ``_938``        ``_938``
==========================================  ==============  ==============
setup slack at SS, worst mode               +42.7 ps        +40.4 ps
hold slack at FF, worst mode                +10.1 ps        +9.7 ps
clock insertion at SS                       269.9 ps        421.4 ps
clock skew at SS                            32.0 ps         31.4 ps
static IR drop (limit)                      0.45% (0.8%)    1.41% (1.7%)
power, workload                             18.37 mW        90.31 mW
leakage                                     0.79 mW         1.34 mW
placed cells                                21,576          26,467
utilization                                 56.5%           --
SLVT / LVT / RVT                            4.7/15.5/79.8%  13.6/8.9/77.5%
mutants caught, all / control               29/30, 20/20    30/30, 20/20
lines / branches covered                    99.33/98.98%    99.55/99.12%
fill-window figures (four)                  all 0           all 0
DRC, LVS, router violations                 0               0
==========================================  ==============  ==============

The top's power counts each bank with its own run's power, and 82.3 mW of
its 90.3 mW are the four banks and the top's SRAMs.

Release 1.x
-----------

The grade shares the flow's scripts with release 1.x (the make files, the
stage setup, the placement, pin and fill stages), and each change there is
gated by a setting that only the grade's settings make. The call rebuilt
release 1.0's layouts of both levels with those scripts, and the start check
found their DEFs and netlists equal to ``eco/release_1_0.sha256``:

.. code-block:: text

   eco start: build/uoc_bank/6_1_eco.def matches
   eco start: build/uoc_bank/6_1_eco.v matches
   eco start: build/uoc_top/6_1_eco.def matches
   eco start: build/uoc_top/6_1_eco.v matches

After the hand-off, release 1.x's own checks ran on those rebuilt layouts,
each level read through sign-off's extraction in place of a whole sign-off
run (``signoff run signoff/LEVEL.toml --only parasitics``, then ``make
checks``, 20:22 to 20:42). Every check passed (exit 0): approved cells,
the Vt mix (0% SLVT), scan shift through 6 and 32 chains, the four-state
reset from X and from ones, the floorplan and scan targets, the worst paths,
both ECO equivalence cases refused, and flat timing with release 1.1.1's
figures to the hundredth of a picosecond:

.. code-block:: text

   flat_timing:   setup slack    24.23 ps
   flat_timing:   clock insertion 473.45 ps (at most 595) at u_bank2/u_backptr.have_row$_SDFF_PP0_/CLK, late 504.83
   flat_timing:   clock skew  32.11 ps (at most 100) over 14201 registers, earliest u_line_ctl.u_sequencer.request_ppn[9]$_DFF_P_/CLK
   flat_timing:   hold slack     10.02 ps

Hand-off
--------

``make handoff-938`` wrote 32 files and the manifest into
``build/g938/handoff`` (commit 02ddd53, clean tree, stage ``6_1_eco``): the
30 files of release 1.x's set and the two spare lists. Every constraint file
loaded cleanly on the hand-off views (``check_sdc: PASS`` for both modes at
both corners of both levels). The manifest is kept as
``runs/manifests/release_2_0_handoff.txt``.

What was not run
----------------

- Sign-off's DRC ran on the windows that it samples (45 of the bank's 221 and
  227 of the top's 1,134), not on the whole die. The M4 spacing fault of the
  bank's grid was found by the top's sample; the same via pattern was looked
  for in the whole bank and the top by script (33 in the bank, none at the
  top), and no other place was.
- Release 1.x's whole sign-off was not run again. Its layouts are byte for
  byte release 1.0's, so its release run of commit ebb12fd stands.
- Crosstalk is not analysed, and the SRAM views are typical only.
