Release 1.1 run
===============

One clean clone of the repository, with an empty build folder, built and
signed off release 1.0 and then the release 1.1 ECO. The clone was brought
forward with ``git pull`` between the steps below while the ECO's scripts
and sign-off record were being committed, and each step ran the targets that
``make signoff`` runs, with ``SIGNOFF_ARGS=--release``. No later commit
changed an input of release 1.0's layout stages, whose stamps stayed
unchanged at every step, and the commits in between changed only scripts of
the ECO, its checks and the sign-off record.

==========  ================================================================  ===============
Commit      Step                                                              Time
==========  ================================================================  ===============
1919565     ``make layouts``, release 1.0 sign-off of both levels with        105 min
            ``--release``, ``make checks``
9a9d50b     ``make checks`` and ``make handoff`` again, with the checks'      14 min
            and hand-off's folders made variables for the ECO
5cbfae5     ``make eco-layouts``, ECO sign-off of the bank with               31 min
            ``--release``
cae08ae     ECO sign-off of the top with ``--release``                        46 min
cae08ae     ``make eco-checks`` and ``make eco-handoff``                      11 min
==========  ================================================================  ===============

Release 1.0 rebuilt unchanged. The bank and top DEFs and netlists of the
clean build match ``eco/release_1_0.sha256``, which was written from the
release build of commit 6d443af, and the ECO's start check passed on them.
Both release 1.0 sign-offs gave SIGNOFF PASS with ``--release`` (30 checks
each), and the project's checks passed. The ECO layouts of the clean build
are byte for byte those of the working build (``8_1_patch`` and ``8_2_eco``
DEF and netlist, the bank's Liberty, the top's DEF).

The ECO on the bank
-------------------

The patched synthesis has 13,480 cells against release 1.0's 13,391, with
the same 2,903 registers. The changed register is ``u_tag.answer_busy``. Its
input cone in the patched synthesis is 202 cells reading 126 register
outputs, and 124 of those cells are inverters that give the true polarity of
a register output, since the scan flops have QN only. The stage ``8_1_patch``
copied the cone into release 1.0's bank database, joined its inputs to the
QN nets of the same registers, and swept the AND gate that had fed the
register alone. The placer legalised the new cells with every start cell
locked, moving them at most 6.6 um, and the router routed the changed nets
with no violation. The timing ECO (``8_2_eco``) found nothing to mend in
either mode. Both stages prove equal to the patched RTL.

.. image:: uoc_bank_8_2_eco_marked.png
   :width: 600

The added cells (red) sit beside the tag macro, where the compare stage's
registers are.

Sign-off's frozen check against release 1.0's bank, from the release run:

=================================  ==========
Figure                             ECO bank
=================================  ==========
cells added (goal at most 210)     202
cells removed                      1 (``u_tag._0222_``, excepted with its reason)
cells resized                      0
cells moved                        0
nets rerouted                      452
=================================  ==========

Timing of the bank before and after, each database on sign-off's
extraction, mode ``func`` (``build/eco/uoc_bank/eco.report.txt``):

==========================================  ==========  ==========
Figure                                      release     ECO
                                            1.0         (8_2_eco)
==========================================  ==========  ==========
tag to data address, setup at SS            +308.7 ps   +307.5 ps
``u_tag.answer_busy`` input, setup at SS    +547.2 ps   +610.1 ps
``u_tag.answer_busy`` input, hold at FF     +37.1 ps    +38.6 ps
bank, setup at SS                           +50.1 ps    +50.1 ps
bank, hold at FF                            +10.0 ps    +10.0 ps
==========================================  ==========  ==========

The tag-to-data-address path lost 1.2 ps to the inverter loads that the
copy hangs on the compare-stage registers, which also feed the tag compare.

Sign-off
--------

==========================================  ==================  ==================
Figure                                      ``uoc_bank_eco``    ``uoc_top_eco``
==========================================  ==================  ==================
verdict (``--release``)                     SIGNOFF PASS, 31    SIGNOFF FAIL, 29
                                            checks passed       passed, frozen and
                                                                goals open (tool)
setup slack, worst mode and corner          +50.6 ps            +27.7 ps
hold slack, worst mode and corner           +10.0 ps            +10.0 ps
die area (goal)                             20,523 um2          110,795 um2
                                            (20,600)            (111,200)
static IR drop (limit)                      0.38% (1.0%)        1.19% (1.5%)
power, workload                             15.3 mW             73.1 mW
placed cells                                17,508              27,752
synthesized cells                           13,474              14,958
fill-line misses with ``uop_busy`` low      0                   0
mutants caught (all / control)              30 of 30 / 20 of    30 of 30 / 20 of
                                            20                  20
lines / branches covered                    99.3% / 99.0%       99.8% / 99.4%
DRC, LVS, router violations                 0, pass, 0          0, pass, 0
==========================================  ==================  ==================

Against release 1.0's release run the bank's setup, hold, area and drop are
the same, its power is 0.003 mW higher and it has 201 cells more. The top's
figures are release 1.0's but for power (73.10 mW against 73.09 mW), since
its run counts the ECO banks.

Excerpt of the ECO bank's report (``build/eco/signoff/uoc_bank_eco``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  bench        15 of 15 items passed, 1152 s
   PASS  coverage     3 of 3 items passed, 1348 s
   PASS  rtl          7 of 7 items passed, 1412 s
   PASS  gatesim      24 of 24 items passed, 1460 s
   PASS  mutants      2 of 2 items passed, 1543 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 284 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS uoc_bank_eco: 31 passed; not applicable: antenna, rebuilt, levels

Excerpt of the top's report (``build/eco/signoff/uoc_top_eco``):

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 13 s
           error run: frozen.start is the final layout itself [open: tool: sign-off refuses a frozen
           start whose file equals the final layout byte for byte ...]
   PASS  bench        16 of 16 items passed, 939 s
   PASS  rtl          6 of 6 items passed, 1109 s
   PASS  gatesim      24 of 24 items passed, 1521 s
   PASS  mutants      2 of 2 items passed, 2358 s
   PASS  drc          3 of 3 items passed, 2780 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR goals        6 of 7 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ... [open: tool: the figure
           comes from the frozen check, which refuses the top's start (row above) ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL uoc_top_eco (not signed off): 29 passed; failed: frozen, goals; not applicable:
   antenna, rebuilt, faults

The top's ECO keeps release 1.0's DEF byte for byte, as the ECO asks, so
sign-off's frozen check finds its start equal to the final layout and stops,
and the ``cells_added`` goal, which that check measures, has no figure. Both
items stand in ``signoff/pending`` as tool rows, and ``--release`` allows no
open item, so the top of release 1.1 is not signed off. Without
``--release``, ``make eco-signoff-uoc_top_eco`` on the working build, whose
ECO layouts are byte for byte the clean build's, gave SIGNOFF OPEN
(29 passed; open: frozen, goals), run from commit cae08ae with documents still being edited. ``make
eco-top-frozen`` stands in: it finds the top's DEF and netlist equal to
release 1.0's (114,856 components, none added, removed or moved), and
``make eco-top-frozen-case`` shows it failing on a copy with one cell moved.
A probe before the release run gave the frozen check a copy of the start
DEF with one comment line added. It passed all six kept items (netlist,
placement, clock tree, base layers, pins, outline), so the check finds no
change once it runs. The copy is not used in the configuration, since it
would only step round the refusal.

Project checks on the ECO layouts
---------------------------------

``make eco-checks`` passed on the clean build: approved cells in every ECO
netlist and DEF of both levels, SLVT at 0% (bank R 71.7% and L 28.3% of
instances, top R 79.3% and L 20.7%), scan shift through the bank's 6 and the
top's 32 chains, four-state reset from X on the patched RTL and from X and
from ones on the ECO netlists, the floorplan and scan targets at both
levels, the top's own frozen comparison and its case, the start case, and
the worst-paths table (``build/eco/checks/worst_paths.rst``, with the
bank's history through ``8_1_patch`` and ``8_2_eco``). Flat timing on the ECO
bank's netlist and sign-off extraction:

================================  ==========  ==========  ==========
Figure                            limit       release     release
                                              1.0         1.1
================================  ==========  ==========  ==========
setup slack at SS                 >= 0        +24.2 ps    +22.5 ps
hold slack at FF                  >= +5 ps    +10.0 ps    +10.0 ps
clock insertion at SS             <= 595 ps   473.5 ps    473.7 ps
clock skew at SS                  <= 100 ps   32.1 ps     32.3 ps
================================  ==========  ==========  ==========

The worst flat setup path is release 1.0's, from ``build_addr[1]`` into the
builder. Its input budget's reference, the clock arrival that flat timing
takes for the ports, is 1.7 ps later with the ECO bank's extraction. The
+5 ps hold bar is the margin that release 1.0 kept, not a limit of the
Specification.

``make eco-handoff`` then built the set of 30 files from the ECO stage of
both levels, and every constraint file loaded in the timing engine. Its
manifest names stage ``8_2_eco`` and commit cae08ae with a clean tree (sha256
of ``manifest.txt``: ``763c5e7d5020a157``). The worst-paths table of the ECO
layouts is kept as ``runs/worst_paths_1_1.rst``, copied from that run.

Not run or not met
------------------

- The top's ECO sign-off does not pass ``--release``, for the tool rows
  above.
- The clean checkout ran ``make signoff``'s targets in five steps, with
  ``git pull`` in between, not as one ``make signoff`` call.
- The bench's exact ``uop_busy`` check covers the runs with a lookup in every
  cycle. Elsewhere a miss with the flag low inside a fill window is not
  caught, and no test holds the back-pointer macro to delay a valid bit
  (run record "Release 1.1 bench").
- No crosstalk analysis, DRC on sampled windows, LVS without device
  extraction and typical-only SRAM views, as in release 1.0.
