Release 1.1.1 run
=================

A fresh clone of commit c698ccb, with an empty build folder, ran one call of
``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` and
``make eco-handoff``. Nothing was pulled into the clone during the run. The
call built release 1.0's layouts at both levels, signed off the bank, and
then ran release 1.0's top sign-off and the project's checks beside the
ECO's layouts, its sign-off at both levels and the checks on the ECO
layouts.

==========================================================  ==========  ==========
Step                                                        Start       Time
==========================================================  ==========  ==========
release 1.0 layouts of both levels                          01:24       13 min
release 1.0 sign-off of the bank                            01:37       20 min
release 1.0 sign-off of the top, then ``make checks``       01:57       66 min
ECO layouts, then the ECO sign-off of the bank              01:57       37 min
ECO sign-off of the top, then ``make eco-checks``           02:34       51 min
``make handoff``, then ``make eco-handoff``                 03:25       17 min
==========================================================  ==========  ==========

Times are UTC on the day of the run. The third row ran beside the fourth
and fifth, with seven threads for each sign-off.

A first call, from a fresh clone of commit f82fb3e, stopped when the ECO
bank's sign-off failed its record check: "3 figures are not in
runs/signoff.csv (--record writes them): bench_fill_after_sweep_misses,
bench_fill_gap_misses, bench_fill_rows_misses". The three figures are
printed by the new bench cases, and every other check of that run passed
(30). They were recorded with ``signoff run ... --only bench --record`` on
both ECO configurations (commit c698ccb, all three at 0), that call was
stopped, and the run above started again from a new clone.

Verdicts
--------

All four configurations gave SIGNOFF PASS with ``--release``, and
``signoff/pending`` was empty.

==========================================  ============  ============  ============  ============
Figure                                      ``uoc_bank``  ``uoc_top``   ``uoc_bank``  ``uoc_top``
                                                                        ``_eco``      ``_eco``
==========================================  ============  ============  ============  ============
verdict, ``--release``                      PASS, 30      PASS, 30      PASS, 31      PASS, 31
setup slack at SS, worst mode               +50.6 ps      +27.7 ps      +50.6 ps      +27.7 ps
hold slack at FF, worst mode                +10.0 ps      +10.0 ps      +10.0 ps      +10.0 ps
clock insertion at SS                       291.4 ps      456.5 ps      291.5 ps      456.5 ps
clock skew at SS                            22.9 ps       28.2 ps       23.1 ps       28.2 ps
static IR drop                              0.38%         1.19%         0.38%         1.19%
power, workload                             15.28 mW      73.09 mW      15.28 mW      73.10 mW
placed cells                                17,307        27,752        17,508        27,752
mutants caught, all / control               30/30, 20/20  30/30, 20/20  29/30, 20/20  30/30, 20/20
cells added / removed (frozen)              --            --            202 / 1       0 / 0
fill-window figures (four)                  --            --            all 0         all 0
==========================================  ============  ============  ============  ============

The fill-window figures are ``fill_line_misses``, ``fill_gap_misses``,
``fill_rows_misses`` and ``fill_after_sweep_misses``, each a count of
lookups of a filling line that missed with ``uop_busy`` low. The ECO bank's
one surviving mutant is the third-run flag of slot 7 stuck at 1
(``uoc_bank_data.sv`` line 97), the same as in release 1.1. It changes no PC
or target of a line with at most two branches, and in a source run of the
bench record sign-off's proof had set it aside as equivalent, which it did not
do in this run. The bar is 26 of 30.

Release 1.0 and 1.1 unchanged
-----------------------------

The ECO's start check found release 1.0's DEFs and netlists of both levels
equal to ``eco/release_1_0.sha256`` ("eco start: build/uoc_bank/6_1_eco.def
matches", and so for the bank netlist and the top's DEF and netlist).
``make eco-top-frozen`` found the top's ECO DEF and netlist equal to release
1.0's byte for byte (114,856 components, 0 added, removed or moved), and
``make eco-top-frozen-case`` refused the copy with one cell moved.

Both hand-off sets have 30 files, and their manifests name commit c698ccb
with a clean tree (``runs/manifests/release_1_1_1_handoff.txt`` and
``release_1_1_1_eco_handoff.txt``). Against the manifests of the release
1.1 run (``runs/manifests``), 26 of the 30 hashes are equal in each set. The
four that differ are the GDS and SPEF of each level, in both sets, and their
sizes are equal. ``flow/handoff/same_content.py`` compared each of them with
the file of the release 1.1 run, which is still on the machine, and found
them equal but for the time stamps that a rebuild writes: the dates of the
GDS library and structure records and the SPEF's ``*DATE`` line. It reports
a difference, as it must, between release 1.0's bank GDS and the ECO bank's.
The databases, DEFs, netlists, LEFs, Liberty views and constraints are byte
for byte release 1.1's, so the layouts of release 1.1.1 are release 1.1's.

``make checks`` passed on release 1.0's layouts and ``make eco-checks`` on
the ECO's: approved cells in every netlist and DEF, SLVT at 0%, scan shift
through the bank's 6 and the top's 32 chains, four-state reset from X and
from ones, the floorplan and scan targets, flat timing, worst paths, the
start case and the failing ECO equivalence cases. Every constraint file of
both sets passed its load check.

Margins
-------

Release 1.0's margins hold at each level (table above) and flat through
both levels. Flat timing reads both levels' final netlists and sign-off
extraction, one corner a session (``make checks`` on release 1.0,
``make eco-checks`` on the ECO bank).

================================  ==========  ==============  ==============
Figure                            bar         release 1.0     ECO
================================  ==========  ==============  ==============
setup slack at SS                 >= 0        +24.2 ps        +22.5 ps
hold slack at FF                  >= +5 ps    +10.0 ps        +10.0 ps
clock insertion at SS             <= 595 ps   473.5 ps        473.7 ps
clock skew at SS                  <= 100 ps   32.1 ps         32.3 ps
================================  ==========  ==============  ==============

The +5 ps hold bar is the margin that release 1.0 kept, not a limit of the
Specification.

Excerpts
--------

Excerpts of the four reports, in the order of the run, written in the
console's format from each sign-off's ``report.json`` (folders under
``build/signoff`` and ``build/eco/signoff``). Every check of each report
passed, and the lines below are those that this release is about.

``uoc_bank``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 768 s
   PASS  mutants      2 of 2 items passed, 972 s
   PASS  gatesim      24 of 24 items passed, 905 s
   PASS  drc          3 of 3 items passed, 940 s
   PASS  lvs          7 of 7 items passed, 144 s
   PASS  slack        36 of 36 items passed, 84 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS uoc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``uoc_top``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 836 s
   PASS  gatesim      24 of 24 items passed, 1387 s
   PASS  drc          3 of 3 items passed, 2770 s
   PASS  slack        36 of 36 items passed, 372 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS uoc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``uoc_bank_eco``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1071 s
   PASS  mutants      2 of 2 items passed, 1481 s
   PASS  gatesim      24 of 24 items passed, 1391 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  frozen       7 of 7 items passed, 141 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 374 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS uoc_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels

``uoc_top_eco``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1517 s
   PASS  mutants      2 of 2 items passed, 2450 s
   PASS  gatesim      24 of 24 items passed, 1516 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  frozen       3 of 3 items passed, 59 s
   PASS  drc          3 of 3 items passed, 2908 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS uoc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The top's frozen items in ``uoc_top_eco``: ports (0 changes), netlist (0 changes), clock_tree (0 changes), with cells added, removed and resized all 0.


Not run or not met
------------------

- The bench judges ``uop_busy`` exactly in the every-cycle streams and in
  ``fill_gaps``, ``fill_rows`` and ``fill_sweep`` only. The other runs accept
  a miss with the flag low where it may lie inside a window (run record
  "Release 1.1 bench", section "Release 1.1.1").
- No crosstalk analysis, DRC on sampled windows, LVS without device
  extraction and typical-only SRAM views, as in release 1.0.
