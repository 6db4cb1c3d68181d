Release 1.1.1 run
=================

A fresh clone of commit ebb12fd, with an empty build folder, ran one call of
``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` and
``make eco-handoff``, on 2026-12-21. Nothing was pulled into the clone during
the run. The call built release 1.0's layouts at both levels, signed off the
bank, and then ran release 1.0's top sign-off and the project's checks beside
the ECO's layouts, its sign-off at both levels and the checks on the ECO
layouts. The call took 140 minutes and both hand-offs 18 more.

==========================================================  ==========  ==========
Step                                                        Start       Time
==========================================================  ==========  ==========
release 1.0 layouts of both levels                          09:36       18 min
release 1.0 sign-off of the bank                            09:54       24 min
release 1.0 sign-off of the top, then ``make checks``       10:18       67 min
ECO layouts, then the ECO sign-off of the bank              10:18       39 min
ECO sign-off of the top, then ``make eco-checks``           10:57       59 min
``make handoff``, then ``make eco-handoff``                 11:56       18 min
==========================================================  ==========  ==========

Times are UTC, read from the run's log and the times of its reports. The
third row ran beside the fourth and fifth, with seven threads for each
sign-off. For its first 21 minutes a CI run of the same commit, from another
clone, shared the machine (11 of 11 passed in 1,243 s). It slowed the layouts
and the bank's sign-off, and changed none of their results: every step runs
on a pinned thread count, and the layouts' hashes equal release 1.1's
(below).

Earlier calls
~~~~~~~~~~~~~

A release run of commit c698ccb had passed in the same way (SIGNOFF PASS for
all four configurations) with the bench of review row 25, which judged
``uop_busy`` exactly only in its streams. The bench then gained the fill-path
model of review row 26 (run record "Release 1.1 bench"), whose workload
also looks up the lines that it is building. That moved the workload's power
above the 2% of the record, so the ECO levels' power was recorded again with
``signoff run ... --only bench,power --record`` (commit ebb12fd), the top
after a full ECO bank sign-off. A release run of commit ebb12fd was then
started from a new clone on another machine and was cut off, with the
machine, during the ECO top's sign-off, after SIGNOFF PASS for ``uoc_bank``,
``uoc_top`` and ``uoc_bank_eco``. The run above started again from a new
clone with an empty build folder.

Before that, a first call from commit f82fb3e had stopped at the ECO bank's
record check, because three new bench figures were missing from
``runs/signoff.csv``. They were recorded with ``--only bench --record``
(commit c698ccb).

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
static IR drop                              0.38%         1.19%         0.38%         1.21%
power, workload                             15.28 mW      73.09 mW      15.70 mW      77.26 mW
placed cells                                17,307        27,752        17,508        27,752
mutants caught, all / control               29/30, 20/20  30/30, 20/20  29/30, 20/20  30/30, 20/20
lines / branches covered                    99.33/98.98%  99.78/99.42%  99.33/98.98%  99.78/99.42%
cells added / removed (frozen)              --            --            202 / 1       0 / 0
fill-window figures (four)                  --            --            all 0         all 0
responses judged, RTL                       --            --            74,470        74,470
responses judged, gate level                --            --            595,760       595,760
==========================================  ============  ============  ============  ============

The fill-window figures are ``fill_line_misses``, ``fill_gap_misses``,
``fill_rows_misses`` and ``fill_after_sweep_misses``, each a count of
lookups of a filling line that missed with ``uop_busy`` low. The ECO bank's
one surviving mutant is the third-run flag of slot 7 stuck at 1
(``uoc_bank_data.sv`` line 97), the same as in release 1.1, and release 1.0's
bank lost the same mutant in this run. It changes no PC or target of a line
with at most two branches. In the source run of the bench record
(``so_src_bank``, commit 233de8e) sign-off's proof set it aside as
equivalent; in this run the proof did not decide, so it counts as a
survivor. The bar is 26 of 30.

Each of the twelve bench runs prints the responses that the fill-path model
judged and those it could not; a run fails if any was not judged. The
bench's logs of each ECO level add up to 74,470 responses judged and 0 not
judged over the twelve runs, and the gate-level runs (96 logs, twelve runs
from four starts on two netlists) to 595,760 and 0.

Release 1.0 and 1.1 unchanged
-----------------------------

The ECO's start check found release 1.0's DEFs and netlists of both levels
equal to ``eco/release_1_0.sha256`` ("eco start: build/uoc_bank/6_1_eco.def
matches", and so for the bank netlist and the top's DEF and netlist).
``make eco-top-frozen`` found the top's ECO DEF and netlist equal to release
1.0's byte for byte (114,856 components, 0 added, removed or moved), and
``make eco-top-frozen-case`` refused the copy with one cell moved.

Both hand-off sets have 30 files, and their manifests name commit ebb12fd
with a clean tree (``runs/manifests/release_1_1_1_handoff.txt`` and
``release_1_1_1_eco_handoff.txt``). Against the manifests of the release
1.1 run (``release_1_0_handoff.txt`` and ``release_1_1_eco_handoff.txt``)
and those of the earlier release 1.1.1 run of commit c698ccb
(``release_1_1_1_c698ccb_handoff.txt`` and
``release_1_1_1_c698ccb_eco_handoff.txt``), 26 of the 30
hashes are equal in each set. The four that differ are the GDS and SPEF of
each level, in both sets, and each has the same size as before. In the run
of commit c698ccb ``flow/handoff/same_content.py`` found such files equal to
release 1.1's but for the time stamps that a rebuild writes (the dates of
the GDS library and structure records and the SPEF's ``*DATE`` line). This
run is on a new machine that no longer holds the files of those runs, only
their manifests, so that comparison was not run again: the GDS and SPEF of
this run are shown equal in size, not in content. They are written from the
DEFs and netlists, which are byte for byte release 1.1's, as are the
databases, LEFs, Liberty views and constraints, so the layouts of release
1.1.1 are release 1.1's.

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
``build/signoff`` and ``build/eco/signoff``) by ``runs/excerpt.py``. Every
check of each report passed, and the lines below are those that this release
is about.

``uoc_bank``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 861 s
   PASS  mutants      2 of 2 items passed, 1238 s
   PASS  gatesim      24 of 24 items passed, 1175 s
   PASS  drc          3 of 3 items passed, 1177 s
   PASS  lvs          7 of 7 items passed, 184 s
   PASS  slack        36 of 36 items passed, 106 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS uoc_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``uoc_top``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1166 s
   PASS  gatesim      24 of 24 items passed, 1418 s
   PASS  drc          3 of 3 items passed, 3066 s
   PASS  slack        36 of 36 items passed, 189 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS uoc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``uoc_bank_eco``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1333 s
   PASS  mutants      2 of 2 items passed, 1603 s
   PASS  gatesim      24 of 24 items passed, 1473 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  frozen       7 of 7 items passed, 147 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 346 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS uoc_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels

``uoc_top_eco``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1335 s
   PASS  mutants      2 of 2 items passed, 2557 s
   PASS  gatesim      24 of 24 items passed, 1506 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  frozen       3 of 3 items passed, 74 s
   PASS  drc          3 of 3 items passed, 3118 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS uoc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The top's frozen items in ``uoc_top_eco``: ports (0 changes), netlist (0
changes), clock_tree (0 changes), with cells added, removed and resized all
0 and the ``cells_added`` goal at most 0. The ECO bank's: ports, pins,
pin_order, outline, placement and clock_tree (0 changes each, the placement
allowing the one listed change), 202 cells added against a goal of at most
210.

Not run or not met
------------------

- The content comparison of the GDS and SPEF with release 1.1's files was
  not run (above): the files of earlier runs are not on this machine.
- The proof of the ECO bank's surviving mutant did not decide in this run.
- The bench's fill-path model leaves two cases to the responses, a flush
  whose cycle X is hidden behind an open snoop and a ``CTRL`` write in
  flight. No run reached them, and a run that does fails.
- No crosstalk analysis, DRC on sampled windows, LVS without device
  extraction and typical-only SRAM views, as in release 1.0.
