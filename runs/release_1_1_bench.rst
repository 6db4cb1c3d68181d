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
