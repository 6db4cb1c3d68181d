Release 1.1 bench: uop_busy on the misses of the line a fill is writing
=========================================================================

Release 1.1 changes one rule of the bank. A lookup that misses while a fill
in its bank has cleared its victim way and not yet set its line's valid bit
now carries ``uop_busy`` when the fill's line would hit it once valid (same
set, tag entry address part and context, and the hit test's direction terms).
Misses on the pseudo-LRU victim, on another path at the same entry point and
on any other line keep it low, hits never carry it, and a kept-line fill flags
nothing. The RTL, the bench and the model of release 1.0 stay as they are, and
the change is carried by the patches in ``eco/uop_busy_fill_line``, which
sign-off reads through the patched copy in ``build/eco/src``.

What the bench checks
---------------------

Every response is checked against the rule, in both directions where the
ports allow it. The model now refuses a busy miss that neither a fill's slot
(the 17th or later lookup of an unbroken run to the bank) nor a fill of the
lookup's own line in flight can explain. A line counts as in flight from its
close until the bench has seen ``LINES`` count it. Busy misses that a fill in
flight explains no longer count against the two slots per line.

The exact check is made under a lookup to the bank in every cycle, where the
ports show the fill. The first busy miss is the first slot, the second slot
comes 18 cycles later, and the valid bit is set two cycles after the second
slot (a line on two pages may take two more cycles, which its first hit
tells). Each response is then due busy exactly on the two slots and on the
misses that the incoming line would hit, from the lookup after the first slot
up to the valid bit, or up to the acceptance of a snoop that drops the fill.
Sets with a prediction of their ways (``uoc_set_order``) also check hit and
miss through the window, with the fill opened at the victim choice.

======================  ===============================================================
Test                    Case
======================  ===============================================================
``kept_line``           a fill of a line already cached flags only the lookup of its slot
``busy_miss``           B replaces A at one entry point: B's direction is busy inside the
                        window, A's other direction is a miss with the flag low. A fifth
                        line replaces the pseudo-LRU way, whose misses stay low
``fill_line``           the interface's example (entry point E looked up in every cycle,
                        a longer line filled at E) with both slots forced, then with the
                        first slot free and the second forced, once on one page and once
                        on two. The lookup whose tag stage sets the valid bit must hit
``fill_paths``          B valid beside the fill of C at E (every B lookup hits), a line
                        at E in another context (never flagged), C with two branches
                        (a lookup that agrees on the first only is never flagged), and
                        B as the pseudo-LRU victim of C (B's misses low)
``fill_drop``           a snoop of the line's page accepted inside the window: busy up to
                        the lookup before the acceptance, low from it on
``fill_pair``           two fills back to back in one bank, in two sets and in one set,
                        each flagging only its own line
``hot_rebuild``         unchanged, its miss bound still holds
======================  ===============================================================

The first slot is freed by leaving out one lookup half way through the slot's
16-cycle wait, at a distance from the groups that the forced fill before it
measures.

Runs
----

The runs used ``signoff run signoff/uoc_bank_eco.toml --only design,bench -j 4``
(and ``signoff/uoc_top_eco.toml`` for the top) with the bench and model
patches of commit d7e4b83, and again with those of commit c698f58, where
``fill_paths`` fills C with two branches.

====================================  =========================  ==============================================
Run (output folder)                   RTL                        Result
====================================  =========================  ==============================================
``build/so_bench_r10``                release 1.0, no RTL patch  bench FAIL, 3 of 12 runs fail (d7e4b83)
``build/so_bench_r10b``               release 1.0, no RTL patch  bench FAIL, the same 3 runs fail (c698f58)
``build/so_bench_eco``                release 1.1 (rtl.patch)    bench PASS, 12 of 12 runs (d7e4b83)
``build/so_bench_eco_top``            release 1.1, top level     bench PASS, 12 of 12 runs (d7e4b83)
``build/so_src_bank``                 release 1.1, bank          design, bench, coverage, mutants PASS (c698f58)
``build/so_src_top``                  release 1.1, top level     design, bench, coverage, mutants PASS (c698f58)
====================================  =========================  ==============================================

On release 1.0 these runs fail, each on a miss of the incoming line without
the flag:

::

  reset_core,fill_line,fill_paths   fill into bank 1: lookup of 00004e001d42 ctx 3d9 dirs 01 in cycle 9371
                                    missed with uop_busy 0, expected 1 (120 errors)
  fill_collide,...,busy_miss        fill into bank 0: lookup of 00004c00171c ctx 35b dirs 01 in cycle 21935
                                    missed with uop_busy 0, expected 1 (52 errors)
  remap_2mb,fill_drop,fill_pair     fill into bank 0: lookup of 000051000504 ctx 3da dirs 00 in cycle 5581
                                    missed with uop_busy 0, expected 1 (46 errors)

The other nine runs pass on release 1.0, since a generic run cannot tell a low
miss inside a window from one outside it.

The figure ``bench_fill_line_misses`` counts the misses of E with the flag low
inside the two fills with a free first slot:

==================  =========================  =========================
fill_line fill      release 1.0                release 1.1
==================  =========================  =========================
both slots forced   18 (not in the figure)     0
first slot free     18                         0
two pages           18                         0
figure              36                         0
==================  =========================  =========================

``hot_rebuild`` keeps its bound (``build/so_bench_eco``). On release 1.1 the loop's own misses inside
its first fill now carry the flag, so the decoders queue fewer copies (7
against 10 on release 1.0), and the window of 2,000 cycles had 6 misses, all
with ``uop_busy``, within the bound of 6.

With the second slot forced, the line on two pages set its valid bit two
cycles after that slot, like the line on one page, so its window was no
longer. The twelve runs simulate in 12.3 s together (``build/so_bench_eco``)
and 10.3 s (``build/so_src_bank``). Building the bench takes longer than in
release 1.0, about 120 s of conversion against 31 s, because every task call
of the new tests is expanded in place.

Faults
------

Each fault was applied by hand to a copy of the project with the patched
sources (commit d809bb6) and run through the bench.

==========================  ======================================================================
Fault                       Runs that fail
==========================  ======================================================================
``kept_line_rewrite_eco``   ``fill_collide,...,busy_miss``: a hit of the kept line with the copy's
                            data, which matches no line that can exist
``fill_line_directions``    ``fill_collide,...,busy_miss`` (A's other direction busy),
                            ``reset_core,fill_line,fill_paths`` (the bank's assertion of a hit
                            with ``uop_busy``, B beside C), ``random`` (a busy miss that no fill
                            explains)
==========================  ======================================================================

The runs are in ``build/so_fault_kept_line_rewrite_eco`` and
``build/so_fault_fill_line_directions``.

Sign-off's own fault check ran without a layout
(``signoff run signoff/uoc_bank_eco.toml --only faults -j 4``, folder
``build/so_faults``, commit d809bb6) and passed, 2 of 2, both caught by the
``fill_collide,same_line,kept_line,busy_miss`` run.

Mutants and coverage
--------------------

The first source run of the bank (``build/so_src_bank`` at commit d809bb6,
since overwritten) passed but left a control mutant alive in the new compare:
``pending_entry[10]`` stuck at 0 in ``pending_second``, which drops the second
direction term. No test filled a line with two branches while a lookup agreed
with it on the first direction only. ``fill_paths`` now fills C with a not
taken and a taken branch and looks E up with both second directions, and the
mutant is caught by the ``reset_core,fill_line,fill_paths`` run.

=======================  =============================  ==============================
Figure                   bank (``build/so_src_bank``)   top (``build/so_src_top``)
=======================  =============================  ==============================
mutants, all             29 of 30 (96.7 %)              30 of 30 (100 %)
mutants, control         20 of 20 (100 %)               20 of 20 (100 %)
line coverage            298 of 300 (99.3 %)            887 of 889 (99.8 %)
branch coverage          97 of 98 (99.0 %)              340 of 342 (99.4 %)
=======================  =============================  ==============================

The bank's one survivor is the one known from release 1.0, the third-run flag
of slot 7 stuck at 1 (``uoc_bank_data.sv`` line 97). A legal line cannot show
it, because slot 7's own branch then drops out of the count. The lines not
covered at either level are the default arm of the fill's step machine, which
no input reaches, and at the top one arm in the line builder (line 326), which
release 1.1 does not touch.

Not checked
-----------

Outside the streams the bench cannot see where a fill's window lies, so in
the generic runs a miss with the flag low is accepted even where it may lie in
a window. A valid bit delayed by an invalidation that holds the back-pointer
macro is not placed inside a stream. Gate-level simulation of the new tests
was not run here.

Release 1.1.1: the window judged at gaps
----------------------------------------

Up to now the bench judged ``uop_busy`` exactly only under a lookup to the
bank in every cycle. In release 1.1.1 it also places the window when the
lookups of the filling line leave gaps, and when a fill waits for the
back-pointer sweep after a core reset, from the top's ports alone.

We first tried a small monitor bound to every bank, connected only to the
bank's ports, which would have judged every response of every run. Sign-off
refuses any bind into the design, so the bench check failed at both levels
with:

::

  fail bench/inside: 1 places where the bench reaches inside the design: .../tb/uoc_tb.sv:103 bind uoc_bank

The monitor was dropped. From the top's ports the bench can't see cycle F
of a fill, and the specification does not give the cycles from the last
group to the commit's cycle 0, nor the cycles of a commit that allocates or
evicts a page or has two pages. So each new case measures F first. A fill
under a lookup in every cycle loses its first slot 16 cycles after the
earliest one, which gives the distance from the first group to that earliest
slot. The same path (the same groups, pages and queue state, with the entry
point's earlier line replaced) is then sent again with gaps. From its own
lookup schedule the bench places the first slot (the first idle lookup
cycle from the earliest one, or the 17th when all 16 carry a lookup), the
victim choice one cycle later, the second slot in the same way from two
cycles after the first, and the valid bit. The valid bit comes two cycles
after the second slot, and no earlier than the back-pointer rows allow.
These are handled one after the other from the cycle after the victim
choice, two cycles each (read, write) or one for a row flagged new, as the
specification's Fills in the bank gives them. Every response of these
streams must then carry ``uop_busy`` exactly on the slot misses and on the
misses of the fill's line inside the window, and the line must hit from the
valid bit on.

======================  ==============================================================
Test                    Case
======================  ==============================================================
``fill_gaps``           a one-page line of two groups at entry point E in every bank.
                        One fill under a lookup of E in every cycle, then E looked up
                        every other cycle, then three fills with 15 % to 55 % of the
                        lookup cycles left idle at random. Lookups of E in a context
                        without a line take part and are never flagged but on a slot
``fill_rows``           the same on two pages, both in the page table (banks 0 and 1),
                        so the window lasts up to six cycles after the first slot, or
                        with a second page that is new to the table in every commit
                        (banks 2 and 3), up to five cycles after it
``fill_sweep``          a one-page line of two groups in every bank, built from R+3
                        after a core reset, so its window stays open until the sweep
                        has ended. E looked up in every cycle, every other cycle and
                        twice at random gaps, with a core reset before each fill
======================  ==============================================================

``fill_gaps`` joins the ``shared_set_evict,page_cross`` run, ``fill_rows``
the ``flush_sweep`` run and ``fill_sweep`` the ``reset_apb,replacement``
run, in both run lists, which stay at 12 runs. The distance from the first
group to the earliest first slot came out at 9 lookup cycles for the
one-page line, 11 for two pages in the table and 12 with a new second page,
since the commit adds its page table write.

A case with the valid bit held back by an invalidation on the back-pointer
macro was not built, because no legal input reaches it. Every accepted
snoop, remap or flush drops a fill that has not set its valid bit by the end
of cycle 1 after acceptance (the specification's Ordering rules, rule 3, and
the Interface document's Snoop and commit), and the bank abandons it at the
end of cycle 2, while the invalidation first reads the macro at the end of
cycle 4. An eviction reads its rows at the ends of W+2 and W+3, with beat 0
at W+3 at the earliest, so it is done before the fill's first back-pointer
access at F+4.

The sweep does hold a fill back. After a core reset the bank writes all 256
back-pointer rows, and the core reset table of the specification gives the
first back-pointer access of a fill at R+260. ``fill_sweep`` resets the core
before each of its fills and sends the two groups in R+3, the first cycle in
which the builder takes a fresh group, while E is looked up from R+3 on. The
page table is empty after the reset, so the commit allocates the line's page
and the fill carries ``fill_new0``. Its row is then written in R+260 without
a read and the valid bit is set in R+261. The lookup driven in R+259, whose
tag stage is that cycle, is the first that must hit, and every lookup of E
from the one after the first slot up to R+258 must miss with ``uop_busy``.
That is about 240 lookup cycles. The slots are placed as in ``fill_gaps``,
from the first fill in each bank, which runs under a lookup in every cycle.
Its first slot was taken in R+29, so the earliest first slot is in R+13, 10
lookup cycles after the first group. That is one more than for a page found
in the table, which is the page table write of the allocation.

The specification left one point open here. Its Back-pointer rows section
said that fills wait for the sweep to end, but not whether the tag slots
and the victim choice wait as well. The core reset table names only the
first back-pointer access, so we took the most literal reading, in which
the slots and the victim choice come as in Fills in the bank and only the
back-pointer accesses wait. Both RTL versions take the first slot in R+29
under a lookup in every cycle, which agrees with that reading, and the
specification now states it (commit 898b8d4).

Runs
~~~~

The runs were first made with the bench and model patches of commit
a0f0ddc and then again, into the same folders, with those of commit 65c3f27,
which adds ``fill_sweep``. The table and figures below are from the second
set. Every run used ``signoff run ... --only design,bench -j 4`` unless
listed otherwise, and the release 1.0 run had the same patches without
``rtl.patch``.

==============================  =========================  ==============================================
Run (output folder)             RTL                        Result
==============================  =========================  ==============================================
``build/so_bench_r10``          release 1.0, bank          bench FAIL, 6 of 12 runs fail
``build/so_bench_bank``         release 1.1, bank          bench PASS, 12 of 12 runs
``build/so_bench_top``          release 1.1, top level     bench PASS, 12 of 12 runs
``build/so_src_bank``           release 1.1, bank          lock, design, bench, coverage, mutants PASS
``build/so_src_top``            release 1.1, top level     lock, design, bench, coverage, mutants PASS
==============================  =========================  ==============================================

On release 1.0 the three runs with the new tests fail beside the three known
ones, each on a miss of the filling line without the flag:

::

  shared_set_evict,page_cross,fill_gaps  fill into bank 0: lookup of 000053000d1e ctx 3dc dirs 00 in cycle 11732
                                         missed with uop_busy 0, expected 1 (94 errors)
  flush_sweep,fill_rows                  fill into bank 0: lookup of 00005400150a ctx 3dd dirs 01 in cycle 16942
                                         missed with uop_busy 0, expected 1 (111 errors)
  reset_apb,replacement,fill_sweep       fill into bank 0: lookup of 00005700111e ctx 3de dirs 01 in cycle 62042
                                         missed with uop_busy 0, expected 1 (2124 errors)

The figures count the lookups of the filling line inside the windows of the
fills at gaps, and of the fills after the sweep, that missed with the flag
low. On release 1.0 that is every one of them, in every bank and every
pattern. The top-level run gives the same release 1.1 figures as the bank.

=============================  =========================  =========================
Figure                         release 1.0                release 1.1
=============================  =========================  =========================
``fill_gap_misses``            37 of 37                   0 of 37
``fill_rows_misses``           54 of 54                   0 of 54
``fill_after_sweep_misses``    2124 of 2124               0 of 2124
``fill_line_misses``           36                         0
=============================  =========================  =========================

The twelve runs simulate in 10.4 s together at the bank level and 10.3 s at
the top (``build/so_bench_bank``, ``build/so_bench_top``), within the 40 s
of sign-off's bench rule. ``fill_sweep`` adds about 1 s to its run (3.0 s
against 2.0 s for ``reset_apb,replacement`` alone in the first set).

The source runs used ``--only lock,design,bench,coverage,mutants``
and simulated the twelve runs in 9.7 s (bank) and 9.4 s (top).

=======================  =============================  ==============================
Figure                   bank (``build/so_src_bank``)   top (``build/so_src_top``)
=======================  =============================  ==============================
mutants, all             30 of 30 (100 %)               30 of 30 (100 %)
mutants, control         20 of 20 (100 %)               20 of 20 (100 %)
line coverage            298 of 300 (99.3 %)            887 of 889 (99.8 %)
branch coverage          97 of 98 (99.0 %)              340 of 342 (99.4 %)
=======================  =============================  ==============================

In the first set the bank kept one survivor, the third-run flag of slot 7
stuck at 1 (``uoc_bank_data.sv`` line 97), and scored 29 of 30. It takes
slot 7 out of the second run's start as well, so with at most two branches
in a line no PC or target changes. In the second set sign-off proved that
mutant equivalent and left it out of the count, which gives 30 of 30. No
test was added for it. The lines not covered are the same as in release
1.1.

Weaknesses
~~~~~~~~~~

- The generic runs (workload, random and the others outside the streams)
  keep their earlier checks and are not judged exactly inside windows. A
  miss with the flag low there is accepted even where it may lie in a
  window. Only a monitor at the bank's ports could place those windows, and
  sign-off refuses the bind (quoted above), while the specification does
  not give the latency from the groups to the commit or the cycles of a
  page allocation, which the bench would need to place them from the top.
- The gap cases rest on the fill at gaps taking the same path as the fill
  that measured it. A change of commit timing between the two shows up as a
  failure, not as a missed one, but the bench can't tell it from a wrong
  window.
- The gaps are cycles without any lookup. Lookups to other banks in those
  cycles, which free the bank's tag stage just the same, are not mixed in.
- The back-pointer wait for an invalidation is not reached, since a snoop
  drops the fill first.
- ``fill_sweep`` places the valid bit from the specification's R+260 and
  the row flagged new, and its slots from the rule that only the
  back-pointer accesses wait for the sweep (see above). Its fills are built
  from R+3 only, so a fill that enters the wait later in the sweep, or one
  on two pages, is not placed. A snoop accepted during the sweep, which the
  bank ignores, is not mixed into these fills either.
- Gate-level simulation of the new tests was not run.

Release 1.1.1: every response judged from the top's ports
----------------------------------------------------------

The streams above judge ``uop_busy`` exactly only where the bench controls
the fill. Every other run accepted a miss with the flag low wherever it might
lie inside a window. The specification now gives every step of a fill in
port cycles (Fills in the bank, "Fill timing at the ports"), so the model
follows each fill from the build port to its valid bit and judges every
response of every run.

How the bench knows each window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bound monitor stays out, since sign-off refuses it (quoted above). The
model package gains ``uoc_fill_path``, which the bench steps once a cycle,
four cycles behind the ports so that a flush's cycle X and each response are
known when their cycle is stepped. It is fed only what the bench drives and
sees: the build groups (through the model's builder, which names the cycle
that closes each line), every lookup with its bank, snoop and remap
acceptance and acknowledge, the flush's cycle X (``snoop_ready`` falls in
X+1), core resets and ``CTRL.ENABLE`` writes. From these it follows:

- the builder's queue write, the 32 places of the build queue with its room
  rule, and the purge in every drop window and flush;
- the serial commit, cycle by cycle, with the page table of 64 sets by two
  ways (free way first, way 0 when both are free, else the older way unless
  the line's other page sits there), its evictions and the invalidations
  that snoops, remaps and evictions send to the banks;
- the fill in its bank: both slots from the lookups in the tag stage, the
  victim choice, the back-pointer rows with the sweep, rows flagged new and
  rows held by an invalidation, the valid bit, kept lines and abandoned
  fills.

Whether a fill keeps a cached line depends on the bank's tag state, which the
ports do not show. The model therefore keeps each bank's ways, valid bits,
pseudo-LRU state and back-pointer rows exactly, stale bits of a way's
earlier line included, and moves the pseudo-LRU state on the hits that the
bench sees. With the tag state known, every response is compared with the
model on hit, miss and ``uop_busy``: the flag must be set exactly on the
slot misses and on the misses of a filling line inside its window. The
earlier checks stay as they were.

Two cases are left to the responses: a flush whose cycle X the ports hide
because a snoop is open, and a ``CTRL`` write in flight. Each run prints
``fill windows: N responses judged, M not judged`` and fails when M is above
0. No run reached either case.

The workload run now also looks up the lines that it is building, from a
generator of its own so that the working set is unchanged. Its windows are
judged like any other, and its power figure moves with the added lookups
(see Runs).

Points the specification did not settle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first model disagreed with the RTL once in ``random``: a line was
cleared in the RTL while the model still held it. Its victim choice fell in
the cycle in which the bank first saw the registered ``fill_drop`` of a 2 MB
remap, and the model had taken the abandon to cancel the choice. The
specification said only that an abandoned fill makes no write. It now states
that a victim choice in the abandon cycle still clears its ways and moves
the pseudo-LRU state, that a slot in that cycle is not taken, that a fill
still waiting for beat 1 is abandoned one edge later, that an allocating
fill rewrites only its own row in its own bank, how the rest of a split last
group holds its queue place, and which page table way a free set gives
(commit 56c8917). The model follows the new text, and ``random`` passes.

Runs
~~~~

Every run below used the bench and model patches of commit 233de8e. The
bench runs used ``signoff run ... --only design,bench``, and the source runs
``--only lock,design,bench,coverage,mutants``, each with its own output
folder. The release 1.0 run had the same patches without ``rtl.patch``.

==============================  =========================  ==================================================
Run (output folder)             RTL                        Result
==============================  =========================  ==================================================
``build/so_bench_r10``          release 1.0, bank          bench FAIL, 10 of 12 runs fail
``build/so_src_bank``           release 1.1, bank          lock, design, bench, coverage, mutants PASS
``build/so_src_top``            release 1.1, top level     lock, design, bench, coverage, mutants PASS
==============================  =========================  ==================================================

==================================  ==============  ==============
Figure                              bank            top level
==================================  ==============  ==============
mutants caught, all                 30 of 30        30 of 30
mutants caught, control             20 of 20        20 of 20
mutants proved equivalent           3               2
lines covered                       99.33%          99.78%
branches covered                    98.98%          99.42%
simulation of the twelve runs       8.6 s           10.0 s
==================================  ==============  ==============

The ECO bank's mutant that survived in release 1.1 (``after_two`` of slot
7 stuck at 1) is among those proved equivalent in this run.

The workload's power moves with the lookups it now makes. The power check
of the ECO layouts of release 1.1 gives 15.70 mW for the bank (15.28 mW
before) and 75.59 mW for the top (73.10 mW). Both were recorded again with
``--only bench,power --record``.

On release 1.0's RTL the runs fail on a miss of a filling line with the flag
low (``build/so_bench_r10``). Only ``registers`` and
``snoop_back_to_back,stale_group`` pass, since their lookups never meet a
window:

::

  workload                               lookup of 00007a4c000a in cycle 93: busy 0, expected 1 (89 errors)
  random                                 lookup of 0000a00010a4 in cycle 101: busy 0, expected 1 (65 errors)
  build,build_gap,...                    cycle 2045, 49 errors
  remap_2mb,fill_drop,fill_pair          cycle 5581, 92 errors
  shared_set_evict,page_cross,fill_gaps  cycle 11732, 188 errors
  flush_sweep,fill_rows                  cycle 16718, 210 errors
  fill_collide,same_line,...             cycle 911, 137 errors
  repeat_miss,hot_rebuild                cycle 909, 23 errors
  reset_core,fill_line,fill_paths        cycle 9371, 203 errors
  reset_apb,replacement,fill_sweep       cycle 62042, 4248 errors

=============================================  ===========  ===========
Run                                            Judged       Not judged
=============================================  ===========  ===========
``workload``                                   9,318        0
``build,build_gap,three_branches,...``         1,589        0
``snoop_back_to_back,stale_group``             2,942        0
``remap_2mb,fill_drop,fill_pair``              2,309        0
``shared_set_evict,page_cross,fill_gaps``      3,021        0
``flush_sweep,fill_rows``                      6,398        0
``fill_collide,same_line,kept_line,...``       12,163       0
``repeat_miss,hot_rebuild``                    5,002        0
``reset_core,fill_line,fill_paths``            2,387        0
``reset_apb,replacement,fill_sweep``           10,684       0
``registers``                                  590          0
``random``                                     18,067       0
=============================================  ===========  ===========

The counts are equal at both levels. The four fill-line figures stay at 0
on the patch. On release 1.0's RTL they are 36 (``fill_line_misses``), 37
(``fill_gap_misses``), 51 (``fill_rows_misses``, 54 with the bench of the
section above) and 2,124 (``fill_after_sweep_misses``).

Weaknesses
~~~~~~~~~~

- The model's readings of the points above rest on the specification's new
  text. Where that text was written after a disagreement with the RTL, the
  RTL's agreement is all that supports it.
- The two cases left to the responses (a flush hidden behind an open snoop,
  a ``CTRL`` write in flight) are not reached by any run, so they are not
  judged. A run that reaches them fails.
- Gate-level runs of this bench are made only in the release run.
