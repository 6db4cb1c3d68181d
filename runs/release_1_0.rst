Release 1.0 run
===============

Commit 6d443af was checked out clean into an empty build folder, and
``make signoff SIGNOFF_ARGS=--release`` built both levels from the sources
through the ECO stage and signed off each level with the release bars, bank
first (runs ``uoc_bank_release_6d443af`` and ``uoc_top_release_6d443af``).
The flow ran on 8 threads. Both levels gave SIGNOFF PASS, but the project's
checks that follow failed at ``eco-eq-case-uoc_top``: the top's one ECO
buffer drives a scan input only, so turning it into an inverter changed
nothing that equivalence compares (scan_en held at 0), and the proof gave
EQUIVALENT. Commit b7f5f64 makes the damage script pass over such buffers.
It changes no input of the layouts, of sign-off or of the hand-off.

A first ``make checks`` of b7f5f64 in the clean build ran beside a
``make handoff``, and the two makes raced on the approved cell list's stamp
and began to rebuild the layouts, so both were stopped. ``make checks`` of
b7f5f64 then ran alone on the project's working build, whose DEFs and
netlists of both levels are byte for byte those of the clean build (the GDS
and SPEF differ in their dates). ``make handoff`` ran on the clean build of
6d443af before that, and its manifest names that commit. Release 1.0 is
commit b7f5f64.

The sign-off record (``runs/signoff.csv``) was renewed before this run, on
the layouts of commit 33f6f55, which the release commit builds unchanged:
every stage's inputs hash the same, and the DEFs of both levels were
compared byte for byte with an earlier build.

Sign-off
--------

==========================================  ==================  ==================
Figure                                      ``uoc_bank``        ``uoc_top``
==========================================  ==================  ==================
verdict (``--release``)                     SIGNOFF PASS, 30    SIGNOFF PASS, 30
                                            checks passed       checks passed
setup slack, worst mode and corner          +50.6 ps            +27.7 ps
hold slack, worst mode and corner           +10.0 ps            +10.0 ps
die area (goal)                             20,523 um2          110,795 um2
                                            (20,600)            (111,200)
static IR drop (limit)                      0.38% (1.0%)        1.19% (1.5%)
power, workload                             15.3 mW             73.1 mW
placed cells                                17,307              27,752
synthesized cells                           13,385              14,958
mutants caught (all / control)              29 of 30 / 20 of    30 of 30 / 20 of
                                            20                  20
DRC, LVS, router violations                 0, pass, 0          0, pass, 0
==========================================  ==================  ==================

Excerpt of the bank's report:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  parasitics   3 of 3 items passed, 122 s
   PASS  electrical   13 of 13 items passed, 124 s
   PASS  corners      11 of 11 items passed, 127 s
   PASS  slack        36 of 36 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  lvs          7 of 7 items passed, 205 s
   PASS  routing      6 of 6 items passed, 363 s
   PASS  crossings    2 of 2 items passed, 382 s
   PASS  exceptions   3 of 3 items passed, 670 s
   PASS  clocks       10 of 10 items passed, 670 s
   PASS  constrained  19 of 19 items passed, 670 s
   PASS  sdc          20 of 20 items passed, 673 s
   PASS  macros       11 of 11 items passed, 758 s
   PASS  rtl          7 of 7 items passed, 984 s
   PASS  power        3 of 3 items passed, 1061 s
   PASS  bench        15 of 15 items passed, 1241 s
   PASS  coverage     3 of 3 items passed, 1262 s
   PASS  ir           2 of 2 items passed, 1262 s
   PASS  gatesim      24 of 24 items passed, 1344 s
   PASS  drc          3 of 3 items passed, 1472 s
   PASS  mutants      2 of 2 items passed, 1506 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 289 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_uops_per_cycle=8 bench_slots_per_line=8 bench_lookup_latency=7 bench_snoop_ack_latency=7 synth_cells=13385 die_area_um2=20523 core_area_um2=20211 cell_area_um2=2400 wire_length_um=2.068e+05 power_mw=15.277 period_ns=1.25 setup_slack_ns=0.050603 hold_slack_ns=0.010021 timed_endpoints=15094 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS uoc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Excerpt of the top's report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 345 s
   PASS  electrical   13 of 13 items passed, 346 s
   PASS  slack        36 of 36 items passed, 353 s
   PASS  corners      11 of 11 items passed, 355 s
   PASS  crossings    8 of 8 items passed, 476 s
   PASS  rtl          6 of 6 items passed, 652 s
   PASS  lvs          7 of 7 items passed, 714 s
   PASS  power        4 of 4 items passed, 909 s
   PASS  routing      6 of 6 items passed, 973 s
   PASS  exceptions   3 of 3 items passed, 1119 s
   PASS  clocks       16 of 16 items passed, 1119 s
   PASS  constrained  19 of 19 items passed, 1119 s
   PASS  sdc          21 of 21 items passed, 1122 s
   PASS  macros       15 of 15 items passed, 1146 s
   PASS  bench        16 of 16 items passed, 1149 s
   PASS  coverage     3 of 3 items passed, 1322 s
   PASS  ir           2 of 2 items passed, 1343 s
   PASS  gatesim      24 of 24 items passed, 1429 s
   PASS  mutants      2 of 2 items passed, 2068 s
   PASS  drc          3 of 3 items passed, 2504 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_uops_per_cycle=8 bench_slots_per_line=8 bench_lookup_latency=7 bench_snoop_ack_latency=7 synth_cells=14958 die_area_um2=1.108e+05 core_area_um2=1.1006e+05 cell_area_um2=3252.8 wire_length_um=5.9313e+05 power_mw=73.088 period_ns=1.25 setup_slack_ns=0.027712 hold_slack_ns=0.010016 timed_endpoints=17002 exceptions=8 excepted_endpoints=296 max_delays_ns=11.25 uops_per_slot=1
   SIGNOFF PASS uoc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project checks
--------------

.. code-block:: text

   vt_mix: PASS, SL is 0.0% of the instances (at most 35.0%)
   vt_mix: PASS, SL is 0.0% of the instances (at most 35.0%)
   check_cells: build/uoc_bank/6_1_eco.v: 17313 instances, 6 macros, 0 outside the approved list
   check_cells: build/uoc_bank/6_1_eco.def: 59470 instances, 6 macros, 0 outside the approved list
   check_cells: build/uoc_top/6_1_eco.v: 27766 instances, 14 macros, 0 outside the approved list
   check_cells: build/uoc_top/6_1_eco.def: 114856 instances, 14 macros, 0 outside the approved list
   scan_shift: PASS (uoc_bank, 6 chains)
   scan_shift: PASS (uoc_top, 32 chains)
   reset_x: PASS from x
   reset_x: PASS from x
   reset_x: PASS from ones
   targets: PASS
   targets: PASS
   flat_timing:   setup slack    24.23 ps
   flat_timing:   hold slack     22.94 ps
   flat_timing:   clock insertion 473.45 ps (at most 595) at u_bank2/u_backptr.have_row$_SDFF_PP0_/CLK, late 504.83
   flat_timing:   clock skew  32.11 ps (at most 100) over 14201 registers, earliest u_line_ctl.u_sequencer.request_ppn[9]$_DFF_P_/CLK
   flat_timing:   top registers 2589, mean 456.5 ps
   flat_timing:   bank registers 11612, mean 461.0 ps
   flat_timing: PASS at the slow corner
   flat_timing:   setup slack   282.96 ps
   flat_timing:   hold slack     10.02 ps
   flat_timing:   clock insertion 267.83 ps (at most 595) at u_return.uop_hit$_SDFF_PP0_/CLK, late 286.03
   flat_timing:   clock skew  26.05 ps (at most 100) over 14201 registers, earliest u_line_ctl.u_commit.entry1[5]$_DFFE_PP_/CLK
   flat_timing:   top registers 2589, mean 253.4 ps
   flat_timing:   bank registers 11612, mean 252.6 ps
   flat_timing: PASS at the fast corner
   eco_damage: eco_hold5526 is now INVx2_ASAP7_75t_R in build/uoc_bank/6_1_eco_bad.v
   eco-eq-case: uoc_bank refused, as it must be
   eco_damage: hold10000 is now INVx2_ASAP7_75t_R in build/uoc_top/6_1_eco_bad.v
   eco-eq-case: uoc_top refused, as it must be

The worst ten paths of each level and of the flat timing at both corners
are in "Worst paths" (``runs/worst_paths.rst``, generated by
``flow/checks/worst_paths.py`` from this run).

Hand-off
--------

``make handoff`` wrote 30 files into ``build/handoff`` in 11 minutes. Every
constraint file loaded on the hand-off netlist, Liberty and SPEF with no
message and the committed constraints' endpoint slacks, and the manifest
check passed:

.. code-block:: text

   check_sdc: PASS, build/handoff/uoc_bank.func.slow.sdc
   check_sdc: PASS, build/handoff/uoc_bank.func.fast.sdc
   check_sdc: PASS, build/handoff/uoc_bank.shift.slow.sdc
   check_sdc: PASS, build/handoff/uoc_bank.shift.fast.sdc
   check_sdc: PASS, build/handoff/uoc_top.func.slow.sdc
   check_sdc: PASS, build/handoff/uoc_top.func.fast.sdc
   check_sdc: PASS, build/handoff/uoc_top.shift.slow.sdc
   check_sdc: PASS, build/handoff/uoc_top.shift.fast.sdc
   manifest: 30 files, commit 6d443afbe19c, tree clean: build/handoff/manifest.txt

Not run or partial
------------------

DRC ran on the windows that the sign-off command samples, LVS traced metal
to the cell pins without device extraction, and SRAM paths, power and drop
rest on typical-only views and the specified macro power, so they are
estimates. Crosstalk was not analysed. The bank's one mutant that changes no
output (``u_data.after_two[6]`` stuck at 1) was proved equivalent in one run
and left undecided by the proof's time limit in others.
