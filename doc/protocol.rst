Protocol models
===============

Invalidation is safe only if a few ordering rules hold between the page table, the back-pointer rows, the valid bits and the commits in flight, and if no line is built from bytes that a snoop has already made old (see the Specification, "Ordering rules"). These rules are checked with two small Murphi models before the RTL relies on them. The first model works on messages and lets every unit take any time. The second follows the bank and the sequencer cycle by cycle, with the timing of the Specification. Both run under the rumur model checker, and ``make model`` runs them outside CI.

Message model
-------------

``model/protocol/uoc_message.m`` has the top (builder queue, commit, page table, sequencer), one bank and the L2 as separate units. The top and the bank talk over two ordered links, and every unit takes its next step whenever the checker chooses, so any delay of the bank is covered.

======================  ============  ==========================================================
Message                 Direction     Meaning
======================  ============  ==========================================================
fill                    top to bank   a line with its entries and new flags (both beats)
drop on, drop off       top to bank   edges of ``fill_drop``
inval                   top to bank   one page table entry, from a snoop, remap or eviction
inval all               top to bank   flush
fill done               bank to top   the fill set its valid bit or was abandoned
inval done              bank to top   the valid bits under an entry are cleared
snoop, ack              L2 and top    one-page snoop or 2 MB remap, and its acknowledge
======================  ============  ==========================================================

A message that its receiver does not expect stops the check with an error: a fill while a fill is buffered, a ``fill done`` or ``inval done`` with nothing outstanding, and an acknowledge that the L2 did not ask for. The APB flush and the core reset are rules of their own. A flush takes three steps: the write reaches the core, the core finishes the clear (the bank's ``inval done``), and the write completes at the APB port once the acknowledge has crossed back. The reset is one atomic step that clears the core and acknowledges an accepted snoop.

The victim way is chosen freely among the ways that the design allows (the way that holds the same line, or else any way), which covers every pseudo-LRU state. A lookup is an invariant over all states rather than a message, since it changes nothing that the protocol depends on.

The message model also has the decoders and the builder. The L2 keeps a version of each page's bytes. A version moves on at the acknowledge of a snoop or remap of the page, and the versions of all pages move on when a ``FLUSH`` write completes at the APB port. A core reset that acknowledges an accepted snoop moves the snooped page on too. The model keeps no version numbers, only a flag on each copy that is older than the L2's bytes. Below, an event is a ``snoop_ack``, the completion of a ``FLUSH`` write or the end of a core reset, as the decoders see it.

The decoders deliver groups in the order in which they fetched them, and they can hold two groups across an event. Such a group is old if one of its pages has moved on since its fetch. A group fetched after the latest event is fresh, and the decoders deliver it with ``build_fresh`` when it has ``build_start``. The builder builds a line from one group in one step, and the line records the group's page, or both pages for a group with ``build_two_pages``. From the start of every drop window and from every core reset the builder waits. While it waits, it drops every group until a fresh one arrives outside a drop window, and after a flush it builds nothing before the write has completed at the APB port.

Pipeline model
--------------

``model/protocol/uoc_pipeline.m`` fires one rule per clock edge. The inputs of a cycle (a lookup, a snoop or remap, a flush, a built line) are chosen by the checker, and everything else is registered as in the Specification. Cycle numbers below count from the acceptance of a snoop (cycle 0), from the flush request (X) or from beat 0 on the fill bus (F).

=============================  =====================================================================
Unit                           Modelled registers and timing
=============================  =====================================================================
lookup                         fetch register, bank input, tag macro address, compare and data read
                               at the end of cycle 3
commit                         queue read, metadata, page table read, compare, write (only on a
                               miss), again for page 1, data, beat 0 and beat 1 on the bus (F = 6)
fill in the bank               slot 1 at F+2, victim and valid clear at F+3, slot 2 and first
                               back-pointer access at F+4, data write at F+5, valid bit at F+6
                               (F+8 for two read-modify-writes), ``fill_done`` in the next cycle
one-page snoop                 entry register and entry freed at the end of 2, bank input 3, rows
                               read 4 and 5, valid bits cleared 5 and 6, ``snoop_ack`` in 7
2 MB remap                     second entry two cycles after the first, acknowledge five cycles
                               after the last entry
eviction                       victim sent and new page written at the end of the write cycle W
flush                          page table cleared and ``inval_all`` sent at the end of X+1, valid
                               bits cleared at the end of X+3, ``fill_drop`` high X+2 to X+4,
                               acknowledge in X+5
back-pointer macro             one access per edge, the invalidation first, a read-modify-write
                               that an invalidation separates is read again
=============================  =====================================================================

The stalls are the ones the Specification states: a fill waits for a tag slot up to the limit and then takes it, the lookup that loses its tag access is answered as a miss, and a back-pointer access waits while an invalidation holds the macro. There are no other stalls or bypasses.

Properties
----------

Both models check the following. Each line carries a shadow copy of the pages that it holds bytes of and a stale flag, which is set when one of these pages moves on. In the message model a line built from an old group is stale from the start.

===========================================  ============================================================
Property                                     Checked as
===========================================  ============================================================
rule 1, the line is linked from each page    invariant: a valid line has, for each page that it holds
                                             bytes of, a valid entry whose row holds its bit, unless an
                                             invalidation in flight will still read its bit or a flush
                                             will clear it
rule 2, back-pointer bits before valid bit   part of rule 1, and the valid bit waits for both writes
rules 3 and 4, drop and acknowledge          assertion at the acknowledge: no valid line depends on the
                                             page, and a later hit on a stale line is an error
rule 5, wait for a fresh group               no valid line is stale (message model)
rule 6, a line takes all its group's pages   part of rule 1, which looks at the pages that the line holds
                                             bytes of rather than the pages that it records
data                                         a hit returns the micro-ops written with the tag it matched
one copy per set                             a lookup hits at most one way
data macro port                              no edge carries a data read and a data write (pipeline)
order of messages                            the unexpected-message errors above (message model)
deadlock                                     liveness: every snoop is acknowledged, every commit ends,
                                             every flush completes, the builder stops waiting (message
                                             model)
===========================================  ============================================================

In the pipeline model the acknowledge and the flush run on fixed counters, so only the commit has a liveness check there. A liveness check in rumur asks that a state satisfying it can be reached again from every state.

Sizes and results
-----------------

The models use the smallest size at which requests meet: one bank of one set with two ways, a page table of one set with two ways, three pages in that set, two blocks and one queued line. In the message model a 2 MB remap covers all three pages, and the decoders hold at most two groups. The pipeline model has three line kinds: block 1 on page 0, block 2 on page 1, and block 1 again on pages 0 and 2 (same tag entry, other micro-ops). Its snoops are of page 0, page 2 and the 2 MB remap, because a snoop of page 1 repeats page 0 with the other block.

The checks run on four threads. States and times below are from a ``make model`` run of the models as committed in 050f2d5, in wall clock on the project machine. Most of each time goes to the final liveness proof, which runs on one thread (about 58 s of the message model's 95 s).

================  ==========  ==============  ===========================================
Model             States      Time            Result
================  ==========  ==============  ===========================================
message           4,088,475   95 s            no error, liveness proved
pipeline          2,316,816   127 s           no error, liveness proved
================  ==========  ==============  ===========================================

The held groups add less than 1 % to the message model's states, because the builder may drop each of them as soon as its event has passed, and the flush's crossing step adds fewer than 2,500. The broken variants below stop within 6 s, except message variant 4, whose liveness failure shows only after the whole state space has been explored (4,515,405 states, 149 s). The whole ``make model`` run took 7 minutes 47 seconds.

Broken variants
---------------

Each model has a constant ``BROKEN`` that selects a known fault. ``make model`` runs every variant and passes only if the checker stops on the property that the fault breaks. The counterexamples of the pipeline variants and of message variants 1 to 4 are kept as bench case descriptions under ``tests/cases/``, and message variants 5 to 7 have the directed testbench runs in the table.

=========================  =================================================  ==========================================  ==================================
Variant                    Fault                                              Property that fails                          Bench case
=========================  =================================================  ==========================================  ==================================
message 1, pipeline 1      eviction may take an entry that the line uses      rule 1                                       ``protocol_evict_own_entry``
message 2, pipeline 2      the bank ignores ``fill_drop`` (flush mid-commit)  rule 1                                       ``protocol_flush_mid_commit``
pipeline 3                 data written at the edge of the tag write          data macro port                              ``protocol_fill_data_collision``
pipeline 4                 no tag compare when picking the victim             one copy per set                             ``protocol_duplicate_line``
message 3, pipeline 5      valid bit set before the back-pointer writes       rule 1                                       ``protocol_valid_before_backptr``
message 4                  core reset drops the acknowledge of a snoop        liveness, every snoop is acknowledged        ``protocol_reset_snoop_ack``
message 5                  the builder takes any group after the drop window  rule 5, a valid line is stale                ``test=stale_group``
message 6                  a group gives its line only its first page         rule 1                                       ``test=page_cross``
message 7                  the builder stops waiting when the core has done   rule 5, a valid line is stale                ``test=flush_wait``
                           the flush
=========================  =================================================  ==========================================  ==================================

In variant 5 a snoop of page P is accepted, and a core reset acknowledges it while the decoders hold a group of P fetched before it. The builder takes that group, and its line is committed and set valid with P's old bytes. ``test=stale_group`` drives a plain acknowledge, a flush and a core reset, but not a core reset that acknowledges an accepted snoop. In variant 6 a group on pages P and Q gives its line only P, so the line is set valid with no page table entry for Q, and a snoop of Q would miss it. In variant 7 a core reset comes while a flush is running, the builder drops the groups that the decoders held across the reset, and it then builds a group that was fetched after the reset but before the ``FLUSH`` write completed, which the decoders may mark fresh. The write completes while the line is in the bank, and the line is set valid with bytes older than the flush. ``test=flush_wait`` delivers such a group between the core's acknowledge and the write's completion without a core reset.

Decisions and findings
----------------------

The Specification leaves a few edge relations to the implementation. These are the ones the models fix, and the RTL must keep them.

A bank abandons a buffered fill at the first edge at which its registered ``fill_drop`` is high, which is the end of cycle 2 for a snoop accepted at the end of cycle 0. The first version of the message model let the bank drop the fill at any later step while the drop was still high. It then found a flush short enough to come and go under a buffered fill, after which the line was committed with no page table entry. The bank must therefore test the drop in every cycle, not only on entering a state.

Rule 1 does not hold at every edge as the Specification words it. A snoop frees its entry at the end of cycle 2 but clears the lines at the end of cycles 5 and 6, an eviction writes the new page at the edge that sends the victim, and a flush clears the table two edges before the banks clear their valid bits. In each window the line is already doomed, because an invalidation in flight will read its bit or the flush's ``inval_all`` will clear it. The models check rule 1 in that form, and the Specification now states it so.

An eviction relies on timing rather than a handshake. Its rows are read at the ends of W+2 and W+3, and the fill of the committing line can write the reused entry's row afresh at F+4 at the earliest, which is W+7. If the commit sequence is ever shortened by four cycles, the fresh write would wipe the bits of lines that the eviction has not yet cleared, and the pipeline model must be run again. An eviction never lowers ``snoop_ready``, and both models accept a snoop in any cycle of a commit, its eviction included.

When a valid bit is set and cleared at the same edge, the pipeline model lets the set win, which is the harsher order. The drop rule keeps the two apart: the bank's copy of ``fill_drop`` is high in every cycle in which a snoop's row clears or a flush's clear lands.

In the message model a snoop that matches no entry still waits for its ``drop on`` to reach the bank before it is acknowledged, which the fixed seven-cycle latency gives in hardware.

A page moves on at the acknowledge, which is the latest point at which the L2 may start to serve the new bytes. If the L2 serves them earlier, more of the groups fetched before the acknowledge hold new bytes, which can only help. A flush is taken to follow a change of every page, and the pages move on when the ``FLUSH`` write completes at the APB port, which is when the decoders see it. The core has done the flush some cycles earlier, while its acknowledge crosses back, and a group fetched in that time can carry ``build_fresh``. The builder therefore must not stop waiting before the write has completed at the APB port (variant 7).

The wait for a fresh group is safe only because the decoders deliver groups in the order in which they fetched them. A group fetched before an acknowledge that overtook the first fresh group would be built. The model's decoders are a queue, and this order is a duty of the decoders.

The decoders in the model set ``build_fresh`` on every group with ``build_start`` fetched after the latest event, not only on the first. The builder behaves the same either way. It reads the mark only while it waits, and it starts to wait only at a drop window or a core reset. Every group is dropped until the event that ends the window or the reset, and that event takes the mark off every group fetched before it, so a mark on a later group never ends a wait.

A group that the decoders hold across an event gets its pages only when it is built, and an old group then holds a page that moved on. The builder drops a held group without looking at its pages, so nothing is lost, and a broken builder that takes one builds a line that really depends on the changed page. At every event the decoders hold as many groups as they can. The builder drops them one at a time, which covers holding fewer.

A line that takes micro-ops from several groups records the union of their pages. That is the same line as one built from a single group with both pages, and a line in progress never spans an event, since rule 3 drops it at the start of the window. So the model builds every line from one group.

A core reset must start the wait just as a drop window does, because it can acknowledge an accepted snoop while the decoders hold groups of the old bytes. This is the route of the shortest counterexample of variant 5. With the core reset left out, the variant fails through a plain acknowledge instead.

The pipeline model builds lines only from current bytes, so it has no decoders and no wait for a fresh group. The message model checks that premise.

What the models leave out
-------------------------

- One bank and two lines, so row ``2*e+1`` holds no bits. Its read is modelled only to keep the back-pointer port busy. Several banks act alike on an invalidation, and a fill goes to one of them.
- A fill waits at most 2 cycles for a tag slot instead of 16. A longer wait repeats waiting states and changes no order.
- The pipeline model looks up block 1 only, and its pseudo-LRU state moves on fills only.
- A line is known by its block alone, and directions are not modelled. Lines that part at a common branch and a fill that clears two matching ways are left to the testbench (``test=build`` and ``test=repeat_miss``).
- One queued line. The builder is one step, so a line that is half built when a snoop arrives is covered by the queue's drop, and the extra cycle of build-port drop is not modelled.
- The builder's own bookkeeping is left to the testbench: the line in progress, a third page that closes it, a group split between two lines and the late write of a long rest, the cuts at instruction edges and at the 8 GB region, and the drop of a group on a full queue with the skip to the next ``build_start`` (``test=page_cross``, ``test=build_gap``, ``test=split_rest``, ``test=instruction_edge`` and ``test=region_edge``). A full queue makes the model's builder wait instead.
- A group is fetched in one step, and a second page equal to the first is not modelled, since it counts once.
- The decoders are assumed to mark the first fresh group with ``build_start``. The liveness check that the builder stops waiting relies on this.
- A fill that finds its line already cached in an identical tag entry, which ends without a write, is not modelled. Both models write the way again, and ``uop_busy`` is not modelled.
- A flush is raised in a cycle in which no snoop is open, so a flush waiting behind a snoop is modelled as a later flush. Its drop then starts later, which is the harsher case.
- The core reset is modelled only in the message model, as one step. The reset sequence's cycles, the counters and ``CTRL.ENABLE`` are not modelled, and of the APB crossing only the completion of a ``FLUSH`` write, as a step after the core's clear. A core reset during a flush leaves the write to complete later, and the clear that the core then runs again on the empty cache is not modelled.
- The lookup response after the data read (cycles 4 to 7) is a pure delay and is not modelled.
- Rumur reports no coverage, so it is not known whether the correct design ever reaches the re-read of a back-pointer row.

Running the models
------------------

``make model`` installs rumur from the system packages if it is missing, generates each verifier, compiles it with ``-O2 -mcx16`` and runs it on four threads with a limit of 300 seconds. Idle fields are left undefined in both models, which keeps the state count small. ``model/protocol/run.sh MODEL VARIANT [PROPERTY]`` runs one check and writes its log to ``build/protocol/``. ``PROTOCOL_THREADS`` and ``PROTOCOL_TIME_LIMIT`` override the thread count and the limit.
