Second review cases and the sign-off that followed
===================================================

A second reading of the plan gave five cases (rows 13 to 17 of the design
review). Each case got a directed test, which was run on the design as it
stood (commit 225581b), and the RTL was changed only where a test failed. The
earlier RTL was run through a copy of the top with the new ports added and
ignored, so that the same bench could drive both.

Cases and tests
---------------

===================  ============================================  ============================  ==================
Test (chained run)   What it checks                                Earlier design                Current design
===================  ============================================  ============================  ==================
``build_gap``        group dropped on a full queue, later group    pass                          pass
                     without ``build_start``, redirect
``page_cross``       group on two pages, snoop of the second       fail: hits of 0x1FF8 after    pass
                     page, split group, third page                 the snoop of B
``stale_group``      old group after an acknowledge, a flush, a    fail: the old group's line    pass
                     core reset and a reset that acknowledges      hit after the acknowledge
                     a snoop
``three_branches``   line ends before its third branch, unused     pass                          pass
                     direction bits ignored
``hot_rebuild``      one-line loop rebuilt after every miss        fail: 875 misses in 2,000     pass: 9 misses, all
                     without ``uop_busy``                          cycles, none flagged          with ``uop_busy``
===================  ============================================  ============================  ==================

The fixes are in commits 7b20387 (bank: a fill that finds its exact line valid
keeps it, ``resp_busy``) and 817b863 (top: ``build_two_pages`` and
``build_second_ppn``, the fresh-group rule with ``build_fresh``,
``uop_busy``). Where a test passed, it was also run on copies of the RTL with
the rule under test broken, and it failed on each: ``build_gap`` fails without
the skip rule, with the line kept after a drop, or with ``build_start`` not
closing the line, and ``three_branches`` fails without the split at the third
branch or with a direction compare that ignores ``nbr``.

The sign-off design check allows at most twelve bench runs, so a run now takes
a comma-separated chain of tests with a core reset between them, and the new
tests follow the existing run that is closest to them.

The message protocol model now holds decoders with groups fetched before an
acknowledge, and two-page groups. Without the fresh-group rule it fails (an
old group built after a core reset that acknowledged a snoop), and with a
group that records only its first page it fails rule 1.

Surviving mutants
-----------------

The first source sign-off of the new RTL left four bank mutants alive: the
victim condition of the fill inverted, the reset value of a pseudo-LRU bit,
and two pseudo-LRU update enables. The specification now states the pseudo-LRU
exactly, and two new tests (``same_line``, ``replacement``) check replacement
by lookups that must hit or miss. Each of the four mutations, applied to a
copy of the RTL, fails one of them. The next source run left one survivor,
slot 6 forced into a line's third run, and ``expand_runs`` now checks every
slot's PC and target with two taken branches at every pair of slots. The same
forcing at slot 7 cannot be seen with any legal line, because slot 7's own
branch then drops out of the count.

Timing after the change
-----------------------

From the sign-off of commit b760c6f to that of commit 09de55e, the bank lost
about 5 ps of setup at the slow corner (+55.0 to +50.6 ps) and its hold at
the fast corner fell from +7.4 to +2.7 ps, on input paths from ``fill_data``
into the fill buffer. The top gained flat setup (8.95 to 14.6 ps) and kept
flat hold positive (+6.2 ps at FF). No ECO was needed.

Sign-off of commit 09de55e
--------------------------

Both levels were built from a clean checkout and signed off in one
``make signoff`` (about an hour on 8 threads), bank first (runs
``uoc_bank_signoff_09de55e`` and ``uoc_top_signoff_09de55e``).

==========================================  ==================  ==================
Figure                                      ``uoc_bank``        ``uoc_top``
==========================================  ==================  ==================
verdict                                     SIGNOFF PASS, 27    SIGNOFF PASS, 29
                                            checks passed       checks passed
setup slack, worst mode and corner          +50.6 ps            +15.8 ps
hold slack, worst mode and corner           +2.7 ps             +13.4 ps
static IR drop (limit)                      0.38% (1.0%)        1.21% (1.5%)
power, workload                             15.3 mW             73.1 mW
placed cells                                17,202              28,888
synthesized cells                           13,385              14,971
mutants caught (all / control)              30 of 30 / 20 of    30 of 30 / 20 of
                                            20                  20
DRC, LVS, router violations                 0, pass, 0          0, pass, 0
==========================================  ==================  ==================

The project's checks on the same build (``make checks``):

.. code-block:: text

   flat_timing:   setup slack    14.62 ps
   flat_timing:   clock insertion 475.30 ps (at most 595) at u_bank3/u_backptr.have_row$_SDFF_PP0_/CLK, late 506.76
   flat_timing:   clock skew  28.24 ps (at most 100) over 14201 registers
   flat_timing: PASS at the slow corner
   flat_timing:   hold slack      6.15 ps
   flat_timing: PASS at the fast corner
   scan_shift: PASS (uoc_bank, 6 chains)
   scan_shift: PASS (uoc_top, 32 chains)
   reset_x: PASS
   targets: PASS

The top's synthesized cells grew by 400 (the builder's page compares and the
stale flag), beyond the 2% that the sign-off record allows, so this run
renewed ``runs/signoff.csv``. DRC ran on the windows that the sign-off command
samples, LVS traced metal to the cell pins without device extraction, and the
SRAM paths, power and drop rest on typical-only views and the specified macro
power, so they are estimates.

Open
----

- Misses on ways that a real replacement has cleared, between its victim
  choice and its valid bit, carry no ``uop_busy``. A line that changes (a
  longer line at the same entry point) can therefore be queued a few more
  times, and each of those copies then ends early as a kept line. The
  specification and the interface now state which misses carry ``uop_busy``
  and what each costs the decoders, and ``busy_miss`` checks that these
  misses carry none.
- The bench sets ``build_fresh`` more strictly than the rule allows, and its
  model accepts either outcome for groups during a ``FLUSH`` write.
- The protocol model builds each line from one group and picks a held group's
  pages when it is built, to stay within five minutes (see the Protocol
  models document).
- The decoders' duties (``build_start`` after a redirect, groups in fetch
  order, the second page, ``build_fresh``, no build after ``uop_busy``) cannot
  be checked inside the block.

Closed after this run, by bench changes alone:

- ``uop_busy`` is now checked on every response of every run, and set and
  clear in both directions by ``kept_line`` and ``busy_miss``, where the bench
  checked it only in ``hot_rebuild`` before.
- ``kept_line`` fills a copy of a cached line with other micro-ops under the
  same tag entry, so a bank that wrote the data of a kept line again fails it.
  That bank is a fault of the bank's sign-off configuration.
- ``build_gap`` also fills the queue from ordinary misses while commits run.
- ``replacement`` covers every set of every bank.
