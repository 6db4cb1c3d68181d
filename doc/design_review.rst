Design review
=============

The plan was reviewed before any design work against the requirements alone. Each finding is a case worked step by step through the plan that shows a fault: a hazard of the design, or an area, pin, timing, clock or power budget that does not close. The plan was fixed for every finding, and the specification describes the fixed design. Later work that changes the architecture gets the same review and adds its rows here.

Severity is critical where the cache can return stale or wrong micro-ops, hang a neighbour or miss a requirement outright, major where a budget or the floorplan does not close as planned, and minor where a figure needed restating.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 25 20 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - 1
     - A line spans pages P and P+64, which share page table set S. S holds P (older) and W. The commit misses on P+64 and evicts the older entry, P. The line becomes valid with no entry for P, so a later snoop of P clears nothing and a lookup after the acknowledge hits stale micro-ops.
     - critical
     - The victim is never an entry that the committing line uses. Commits are serial, so no unfinished commit can own the victim either.
     - ``+test=shared_set_evict`` (both pages in one full set, then a snoop of P and a lookup that must miss). Protocol model property that every valid line has a valid entry for each page whose row holds its bit.
     - Passes. Both protocol models hold the property, and their variant that may evict the line's own entry fails it.
   * - 2
     - A flush reaches the core while a commit waits for its bank slot. The flush clears every valid bit, then the commit sets its own while its page entry is gone, so a later snoop of the page clears nothing. Lines in the builder and queue also commit after the flush.
     - critical
     - The flush applies the snoop's drop rule from its arrival in the core domain until the clear is done, and the APB write completes only after that.
     - ``+test=flush_sweep`` (flush arrival swept over every cycle of a commit, then a snoop and lookups). Flush as a message in the protocol model.
     - Passes. Both protocol models hold, and their variant in which the bank ignores ``fill_drop`` fails.
   * - 3
     - A lookup reads the tag macro at edge F-1 and the data macros at F. A fill that takes the tag macro at F and F+1 and writes data at F collides with it, so the lookup hits with wrong data or the fill loses slots 0 to 3.
     - critical
     - The fill's data write comes one edge after its second tag slot, on the data slot of a lookup that was already answered as a miss. All four data macros are written at once from the fill buffer.
     - ``+test=fill_collide`` (a lookup to one bank every cycle with fills forced into it, every hit checked against the model). Bank assertion that no data macro edge carries a read and a write.
     - Passes. The assertion held, and the pipeline model's data port property holds.
   * - 4
     - A loop misses on block A several times before A's first commit, so several copies of A are queued. Each fill picks a victim without comparing tags, two to four ways hold A, and the way encoder addresses a wrong way on the multiple hit.
     - major
     - The fill reads the tag row first. A valid way with the same tag and context whose directions agree with the new line's on every branch that both hold is the same line. Every such way is cleared at the victim choice and the line goes into the lowest of them, and otherwise into the pseudo-LRU way. Lines that part at a common branch stay side by side. A bank assertion checks that at most one valid way matches. Reusing only a way with an equal entry still let a shorter line of one path and a longer one both hit, and reusing any way at the entry point lost the other path's line.
     - ``+test=repeat_miss`` (a loop that misses repeatedly before its first commit), ``+test=build`` (both directions of one entry point cached), ``+test=replacement`` (rounds of fills into every set of every bank, each set's ways and pseudo-LRU tree predicted and checked by lookups). The one-hot assertion in every run.
     - Passes. The assertion held in every run.
   * - 5
     - At eight slots a queued line fills its whole queue row, so its metadata (about 130 bits) has no place. Holding it in flops for 64 lines costs about 8,300 flops and a 64:1 mux, more than the whole top estimate.
     - major
     - Each queued line uses two rows, one for the micro-ops and one for the metadata, so the queue holds 32 lines and keeps no metadata in flops.
     - First synthesis of the top, with cells reported by unit against the 15,000 estimate.
     - Top synthesis 13,230 cells with the bank as a black box, 7,308 of them in the line build unit, against 15,000.
   * - 6
     - With a core reset alone, a snoop accepted just before the reset loses its acknowledge and the L2 hangs. A handshake can complete at the edge that enters reset. Lookups in the first cycles after ``rst_n`` rises get no response, and nothing says so.
     - critical
     - ``snoop_ready`` is low from the cycle in which the synchronised reset asserts, and an outstanding snoop is acknowledged in the first reset cycle. The specification gives the first cycle in which a lookup is accepted.
     - ``+test=reset_core`` (``rst_n`` asserted in each cycle of a snoop and during a handshake, lookups in each of the first four cycles after reset). ``+test=reset_apb`` for the APB domain alone.
     - Both pass.
   * - 7
     - Register groups behind a closed clock gate never see the synchronous reset, so random power-up valid bits survive it and a lookup can hit on an unwritten tag row.
     - major
     - Every gate's functional enable is its group enable ORed with the domain's synchronised reset, and for valid bits also with the flush.
     - Four-state reset simulation of the RTL from all X, and of the routed netlists of both levels from all X and from all ones (every flop and SRAM bit at 1): every control output known after reset, every lookup answered exactly once, and every lookup to every set a miss, also with all-ones address, context and direction bits (``make checks``).
     - Passes in all three runs. A copy whose valid-bit clock gate ignores the reset fails from all ones (every lookup hit), and passes from X, which is why the run from ones is needed.
   * - 8
     - Counted from the request, a second one-page snoop behind the first is acknowledged in 13 cycles, and one behind a 2 MB remap in about 270, against the 10 required.
     - major
     - Latency counts from acceptance. The specification bounds how long ``snoop_ready`` stays low (one-page snoop, 2 MB remap), and the bench measures it. The plan let an eviction hold ``snoop_ready`` low for up to 10 cycles, but the design never lowers it for an eviction.
     - ``+test=snoop_back_to_back`` and ``+test=remap_2mb`` (a remap that matches every entry, then a snoop behind it), printing ``snoop_ack_latency`` and the longest ``snoop_ready`` low time.
     - Both pass. One-page snoop to acknowledge 7 cycles, ``snoop_ready`` low at most 6 cycles after a one-page request and 260 after a remap that matches every entry.
   * - 9
     - Just north of the output register the 65 um spine carries two north response buses, most of two south ones and the build port, about 3,080 wires against about 3,130 usable tracks. The south edge must hold about 1,120 pins, 82% of its M5 tracks.
     - critical
     - The return mux ORs each bank pair first, so only two merged buses reach the register (at most 1,897 wires, about half the tracks). The spine widens to 80 um, with the south pins on M5 and M7.
     - Top floorplan with bank abstracts, pins by side and global route, with no overflow in the spine's south half.
     - Passes at placement (run ``uoc_top_place``: no overflow, 12 gcell edges over the adjusted capacity).
   * - 10
     - Five 84 um macros side by side leave every inner macro's pin edge against its neighbour's back. Its 267 pins can only leave on M6 over the last macro, about 1,070 wires against about 845 free tracks, and there are no rows for hold buffers.
     - major
     - The macros are mirrored in pairs around shared channels of about 15 um (8 um for a single pin edge) with rows for hold buffers, all unrotated. The outline is checked again at first placement.
     - Bank placement with its six macros, global route and pin access check. The floorplan check of keep-outs and orientation.
     - Passes (routed with no violation).
   * - 11
     - The list has no delay cells, so each of about 950 macro inputs in a bank and 1,200 at the top needs two to five hold buffers, 2,000 to 6,000 cells a level that the estimates did not show.
     - major
     - The estimates must hold these buffers, and the macro channels have rows for them. The top's count is 696 inputs once the tied write mask of the build queue is left out.
     - Hold repair at the fast corner on each placed level, counting the buffers on macro inputs.
     - Hold met at sign-off: +10.0 ps in the bank and at the top, +10.0 ps in flat timing, after the ECO stage's buffers (release run of commit 6d443af).
   * - 12
     - Banks of 167 x 129 um at the corners of a 420 x 280 um top leave 22 um between the bank rows, against the 12 um allowed.
     - minor
     - The top outline follows from the banks: 411.6 x 269.2 um, with an 80 um spine and an 11.93 um channel.
     - The floorplan check measures every plain channel against 12 um.
     - Passes at placement (11.93 um).

Second review
-------------

A second review of the plan and the requirements, made while the design was already built, worked five more cases. Each case got a directed testbench run, which was run on the design as it stood (commit 225581b), and the design was changed only where the run failed. Cases 2, 3 and 5 changed the build port and the bank's response, so they went through the same review as the first findings.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 25 20 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - 13
     - The builder holds 0x1000 to 0x100C while the queue is full. The group at 0x1010 is dropped, a commit frees an entry, and the group at 0x1020 arrives without ``build_start``. If the builder packed it behind the first group, a lookup of 0x1000 would hit a line without the instructions at 0x1010. A redirect between two groups would do the same.
     - critical
     - None needed. A dropped group already drops the line in progress, and every later group is dropped until one with ``build_start``. The decoders' duty to set ``build_start`` after a redirect, which closes the line in progress, is now stated in the Interface document, since the builder cannot see instruction lengths.
     - ``+test=build_gap`` (full queue, drop, freed entry, the group at 0x1020, then lookups of 0x1000 checked against the model; a redirect variant). The queue is filled twice: once behind the back-pointer sweep after a core reset, and once from ordinary misses while commits run, with one-group lines and then a path of full lines that has ``build_start`` on its first group only. ``DROPS`` shows which path group the full queue refused first, the path's lines before it must hit whole, and the rest of the path and a later group of it without ``build_start`` must be dropped.
     - Passed on the design as it stood (seed 1 to 3), so the design was left alone. The run fails on copies of the builder without the skip rule, with the line kept after a drop, or with ``build_start`` not closing the line. In the case filled from misses the queue refuses the path's 17th group of 24 (commit 1cdda66), and a builder that forgets the skip after a drop fails it.
   * - 14
     - A group at 0x1FF8 holds two instructions of page A and two of page B, but the port had one page number, so the line depended on A alone. A snoop of B found no entry, and a lookup of 0x1FF8 after the acknowledge hit the old micro-ops of B.
     - critical
     - The build port names the group's second page (``build_two_pages``, ``build_second_ppn``). A line depends on every page of its groups, a group that would bring a third page closes the line before it, and both parts of a split group take both pages.
     - ``+test=page_cross`` (two-page group, then a snoop of the second page and lookups after the acknowledge; a split group; a third page). The message protocol model with two-page groups.
     - Failed on the earlier design (``LINES`` read 9 for 10, then hits of 0x1FF8 after the snoop of B). Passes after the fix. The message model's variant in which a group records only its first page fails rule 1.
   * - 15
     - Decoders stalled with bytes of page P fetched before a snoop of P deliver their group after ``snoop_ack``. The builder took it, the line became valid with P's old code, and no further snoop would come.
     - critical
     - After every drop window and core reset the builder takes no group until one with ``build_start`` and the new ``build_fresh`` marker, which the decoders set only on groups fetched after the acknowledge, the flush or the reset.
     - ``+test=stale_group`` (an old group after a snoop's acknowledge, after a flush and after a core reset, each then followed by a fresh one). The message protocol model with decoders that hold fetched groups.
     - Failed on the earlier design (the line built from the old group hit after the acknowledge). Passes after the fix. The message model holds with the rule, and its variant without the rule fails (an old group built after a core reset that acknowledged a snoop).
   * - 16
     - A line from X holds three not-taken conditional branches, and the predictor expects the third taken. With two direction bits the lookup would hit and return the fall-through path after the third branch.
     - critical
     - None needed. A line already ends before its third direct branch, taken or not, and a lookup compares only the direction bits of the branches that the line holds, in the tag compare and in the fill's duplicate check alike.
     - ``+test=three_branches`` (three not-taken branches from X, lookups with every ``fetch_dirs`` value; a line with one branch).
     - Passed on the design as it stood, so the design was left alone. The run fails on copies without the split at the third branch or with a direction compare that ignores ``nbr``.
   * - 17
     - A one-line loop misses while its first commit is queued, so about ten copies enter the queue. Each later commit found the line, cleared its valid bit and waited up to 16 cycles for its second slot, so lookups missed all the while and the decoders sent more copies. The queue never drained and the loop kept missing.
     - major
     - A fill that finds a valid way with exactly its own tag entry keeps it and ends after its first slot, so the line stays valid. A miss forced by a fill's tag slot carries the new ``uop_busy`` output, and the decoders send no groups for it, so the copies drain. Misses on the ways that a replacement has cleared, from its victim choice until its valid bit is set, carry no ``uop_busy``, so a line that changes can still be queued a few more times, each copy ending as a kept line. The design is left so, and the Specification and the Interface document say which misses carry ``uop_busy`` and what each costs the decoders.
     - ``+test=hot_rebuild`` (a loop looked up every cycle with decoders that rebuild after every miss without ``uop_busy``, misses counted over 2,000 cycles). ``+test=kept_line`` (in each bank a copy of a cached line with other micro-ops under the same tag entry, filled under a lookup every cycle: the line must hit with its own micro-ops throughout but for one miss with ``uop_busy``). ``+test=busy_miss`` (a same-line and a pseudo-LRU replacement in each bank under a lookup every cycle: two misses with ``uop_busy`` 18 cycles apart, and the cleared ways missing without it from the lookup after the first slot to two cycles after the second). In every run the bench also checks each response: ``uop_busy`` only after 16 lookups in a row to the bank and at most twice for each line built into it, and never a miss without it for a lookup of a line that stays in its set. A fault in the bank's sign-off configuration, a bank that writes the data of a kept line again, must fail the bench.
     - Failed on the earlier design (875 misses in 2,000 cycles, none flagged, against a bound of 9). Passes after the fix (9 misses, all with ``uop_busy``). ``kept_line`` and ``busy_miss`` pass on the current design, which gives no ``uop_busy`` on a cleared way. The fault passes all twelve runs of commit 1a665e5 and fails ``kept_line`` (sign-off fault check of commit 1cdda66 passed). Copies of the bank that never set ``uop_busy``, or set it on every miss, fail the response checks.

Release 1.1 review
------------------

Release 1.1 sets ``uop_busy`` on misses of the line that a fill is writing, and is carried into the signed-off layout of release 1.0 as a functional ECO. The change and the plan for its ECO were reviewed in the same way, against the requirements, the plan and the released design. Row 18 is the change itself, rows 19 to 23 are the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 25 20 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - 18
     - A lookup of entry point E in every cycle while a fill writes a longer line at E. Release 1.0 answers the lookups between the victim choice and the valid bit as misses with ``uop_busy`` low (17 in a row when the second slot is forced), and the decoders queue the path for building each time.
     - major
     - A lookup that misses while a fill in its bank has cleared its victim way and not yet set the valid bit, and that the fill's line would hit once valid, carries ``uop_busy``. The specification and the interface give the rule, the window and the cost of each kind of miss.
     - ``+test=fill_line`` (the example with the first slot free and the second forced, and a line on two pages), which prints the misses on E with ``uop_busy`` low as ``FIGURE fill_line_misses``. Every response's ``uop_busy`` is checked both ways against the rule.
     - Failed on release 1.0's RTL: 18 misses of E with ``uop_busy`` low in each fill, 17 of them in a row, so the figure (two fills with a free first slot) reads 36, and three runs fail. Passes on the patch, with the figure at 0 (run record "Release 1.1 bench").
   * - 19
     - The match made in the tag stage and ORed into the register that also gates the way hits turns hits into misses: a kept line's copy in the hot loop, a path B at E while C fills another way, and the lookup in the cycle that sets the valid bit. Registering the match instead adds a non-scan flop that the frozen clock tree refuses.
     - critical
     - The compare is made in the compare stage from existing registers (the lookup's compare-stage address, context, set and directions against the fill's held entry and set) in the fill steps between the victim choice and the valid bit, and is ORed into the answer stage's busy bit only. The fill has cleared every way that such a lookup could hit, so no hit is flagged, which an assertion in the bank checks. No flop and no port.
     - ``+test=hot_rebuild`` with its miss bound unchanged; a path B valid while C fills another way at E, every B lookup a hit; the lookup whose tag stage is the cycle that sets the valid bit, a hit.
     - Passes on the patch. ``hot_rebuild`` gives 6 misses in 2,000 lookups, all with ``uop_busy``, against its bound of 6. Every B lookup hits, and so does the lookup whose tag stage sets the valid bit. The assertion held in every run.
   * - 20
     - Excluding hits through the way hit signals puts the four-way compare on 256 tag outputs and the valid read muxes into the changed register's input cone. Copying that cone adds a second compare tree beside the tag pins, on the one-cycle tag-to-data-address path.
     - major
     - The compare's inputs are registers only, so the copied cone is small and off that path. The ECO's sign-off configuration caps the cells added.
     - ECO sign-off goal ``cells_added``; worst tag-to-data-address setup slack at SS before and after the ECO in the ECO's run record.
     - 202 cells added against a goal of at most 210, 124 of them inverters that give the true polarity of register outputs, since the scan flops have QN only. Tag to data address at SS: +308.7 ps before, +307.5 ps after (run record "Release 1.1 ECO").
   * - 21
     - The top keeps its RTL, but its design file lists the bank RTL, so its bench, gate-level runs and flat timing would run release 1.0's banks while its GDS holds the ECO banks, unseen by the levels check.
     - critical
     - The top's ECO sign-off reads the patched bank RTL, testbench and model, the ECO bank's LEF, GDS, Liberty and sign-off run, a GDS merged with the ECO bank, and flat timing on the ECO bank's netlist and extraction. Its frozen table keeps the top's netlist, placement, clock tree, base layers, pins and outline.
     - Top ECO sign-off: bench with the ``uop_busy`` checks on the ECO banks, levels, frozen. Flat timing of the project's checks on the ECO bank.
     - In the release 1.1 run the top's ECO sign-off passes its bench with the ``uop_busy`` checks on the ECO banks, its gate-level runs, levels on the ECO bank's run, and 26 further checks. Its frozen check refuses the start, which equals the final layout byte for byte, so that item stands as a tool row in ``signoff/pending``, and the project's own comparison finds the top's DEF and netlist unchanged. Flat timing on the ECO bank: setup +22.5 ps at SS (+24.2 ps on release 1.0, the same build-port path with its input budget's reference 1.7 ps later) and hold +10.0 ps at FF.
   * - 22
     - Writing the ECO into release 1.0's build tree resynthesises the top, loses release 1.0's databases and overwrites the frozen check's start. A tool update could also rebuild a different release 1.0 that the ECO then passes against.
     - critical
     - The ECO builds in its own tree and reads release 1.0's databases only. A committed sha256 list of release 1.0's DEFs and netlists is checked before the ECO runs. ``make signoff`` builds and signs off release 1.0, then the ECO.
     - Clean-checkout ``make signoff``: release 1.0's hashes match and both sign-offs pass. A start list with a changed bank DEF hash stops the ECO.
     - In the release 1.1 run the clean build's DEFs and netlists of both levels match the list, release 1.0 passes its sign-off with ``--release`` at both levels, and the ECO writes only under ``build/eco``. ``make eco-start-case`` refuses a list with one digit of the bank DEF's hash changed.
   * - 23
     - When the pseudo-LRU victim is a path B at the fill's own entry point E (same tag and context, other directions), a compare without direction terms flags B's misses, against the rule that a victim's misses keep ``uop_busy`` low.
     - minor
     - The compare includes the hit test's direction terms of the fill's entry.
     - A run with B as the pseudo-LRU victim of C at E: B's misses carry ``uop_busy`` low. A sign-off fault, a bank whose compare leaves out the direction terms, must fail the bench.
     - Passes on the patch: B's misses after the victim choice carry ``uop_busy`` low. The fault fails ``busy_miss``, ``fill_paths`` (on the bank's assertion) and ``random``, and sign-off's faults check passes.

Release 1.1.1 review
--------------------

Release 1.1.1 keeps the layouts of release 1.1 and finishes its sign-off. Its rows are the top's frozen start and the bench's fill-window check, first in the streams and then on every response.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 25 20 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - 24
     - The top's ECO changes no file of the top's layout, so a frozen table that starts from release 1.0's top DEF compares the final layout with itself. Sign-off refuses such a start ("frozen.start is the final layout itself"), which left the top of release 1.1 without SIGNOFF PASS and two rows in the pending list.
     - major
     - The top's frozen table starts from release 1.0's signed-off top netlist and keeps ports, netlist and clock tree, so sign-off compares the final layout's cells and connections with release 1.0's and measures ``cells_added`` (goal 0). The DEF, placement, pins and outline rest on the byte comparison of ``make eco-top-frozen``, which fails on a copy with one cell moved. The pending list is empty.
     - Top ECO sign-off with ``--release``; ``make eco-top-frozen`` and ``eco-top-frozen-case``.
     - In the release 1.1.1 run (commit ebb12fd) the top's ECO sign-off gives SIGNOFF PASS with ``--release`` (31 checks). Its frozen check passes ports, netlist and clock tree with 0 cells added, removed and resized. ``make eco-top-frozen`` finds the DEF and netlist equal to release 1.0's (114,856 components) and refuses the copy with one cell moved.
   * - 25
     - The release 1.1 bench judged ``uop_busy`` exactly only under a lookup to the bank in every cycle. A bank that answers a lookup of the filling line with the flag low when the lookups leave gaps, or in a window that a line on two pages keeps open longer, passed every run.
     - major
     - The bench places the window from the top's ports at gaps: a fill under a lookup in every cycle measures the distance from the first group to the first slot, and the same path is sent again with the entry point looked up every other cycle and at random gaps. The bench places the slots, the victim choice, the back-pointer rows and the valid bit from its own lookup schedule and judges every response of these streams. A bound monitor at the bank's ports, which would judge every run, is refused by sign-off's bench rules.
     - ``+test=fill_gaps`` (one page), ``+test=fill_rows`` (two pages, the second in the table or new) in every bank. ``+test=fill_sweep`` (a fill built right after a core reset, whose back-pointer access waits for the sweep until R+260) in every bank.
     - Failed on release 1.0's RTL: every lookup of the filling line inside these windows missed with ``uop_busy`` low (37 of 37, 54 of 54 and 2,124 of 2,124), so the three runs that hold them fail (run record "Release 1.1 bench"). Pass on the patch at both levels in the release 1.1.1 run, gate-level runs included, with all four fill-line figures at 0. The generic runs were not yet judged exactly inside windows.
   * - 26
     - Outside the streams of row 25 (the workload, random and most directed runs) the bench accepted a miss of a filling line with ``uop_busy`` low, because it could not place the window from the top's ports. The specification did not give the cycles from the build port to the commit, those of a commit that allocates a page, or what an abandon in the victim choice's cycle does.
     - major
     - The specification gives every step of a fill in port cycles ("Fill timing at the ports", and the abandon rules in Fills in the bank). The model follows each line from the build port through the queue, the commit, the page table and the fill, keeps each bank's tag state and back-pointer rows, and judges every response of every run on hit, miss and ``uop_busy``. A run fails when a response can't be judged.
     - All twelve runs, at both levels.
     - Failed on release 1.0's RTL in 10 of 12 runs, each on a miss of a filling line with the flag low (run record "Release 1.1 bench"). Pass on the patch at both levels with every response judged (about 74,000 a level, none left out), gate-level runs in the release run included.

Release 2.0 review
------------------

Release 2.0 adds a speed grade at 937.5 MHz (Specification, "937.5 MHz speed grade"). Its plan was reviewed against the requirements, the plan's section on the grade and the released design, with the budgets recomputed from the released runs.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 25 20 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - 27
     - A spare flop with its clock tied stops scan stitching, or leaves an unclocked register for sign-off and an unconstrained endpoint for CI; on the tree but off the chains it breaks full scan. A later ECO that clocks a tied spare adds a sink to the frozen tree. The kit has no 2:1 mux cell, so a mix that names one can't be drawn.
     - major
     - Each cluster's spare flop is an SDFH scan flop on the ungated core clock, placed before the stitch, which puts it on a chain with its D input tied low. AO22 stands for the mux. Chains stay within 600 flops.
     - The stitch and ``make check-scan-uoc_bank``, ``check-scan-uoc_top`` (shift through every chain), CI's constraint checks at global placement, and sign-off's ``constrained`` and ``structure``.
     - Bank: 23 spare flops on 6 chains of at most 488 flops; top: 34 on 32 chains of at most 375. Scan shift passes through every chain; CI's checks and sign-off's ``constrained`` and ``structure`` pass at both levels (run record "937.5 MHz grade: trial placement and first passes").
   * - 28
     - A pool of 1% spread evenly gives a bank about 30 spare inverters and one or two clusters near the compare stage, while release 1.1's change took 124 inverters there and needed equality compares, which cost two gates each without XNOR2.
     - major
     - About 3% of each level's logic cells, half of them inverters, with XNOR2 and XOR2, in clusters denser beside the control logic: the bank's tag compare and fill, the top's builder and sequencer, and two at the APB registers, which stand apart on the east channel.
     - ``make check-spares-uoc_bank`` and ``check-spares-uoc_top`` list every spare and measure the pool's reach from each unit and region; ``check-spares-case`` must refuse the bank with its spares taken out.
     - Bank: 575 spares (2.77% of 20,748 logic cells, 276 inverters) within 33.5 um of 90% of every unit's cells; top: 850 (3.37% of 25,243, 408 inverters) within 37.1 um (release run of commit 02ddd53). The case is refused ("no spare cells among 20748 logic cells"). The spare lists are in the hand-off set.
   * - 29
     - Scaled with the clock, release 1.1.1's top drop of 1.21% becomes about 1.42%, and SLVT leakage (about a hundred times RVT's) with the upsizing of closure can reach the 1.5% at the top, while a bank sits near 0.5% of its 1.0%.
     - major
     - The 2.5% is shared out as 0.8% in a bank and 1.7% at the top. SLVT only where repair needs it. The drop is measured at the first full pass and at sign-off.
     - IR drop in sign-off at both levels, with the scaled SRAM power, and the Vt mix and leakage in the run records.
     - Bank 0.63% at the first full pass and 0.45% with the spares, against 0.8%; top 1.41% against 1.7%, where the four banks and the top's SRAMs draw 82.3 mW of the workload's 90.3 mW. SLVT is 4.7% of the bank's instances and 13.6% of the top's, and leakage 0.79 mW and 1.34 mW (sign-off runs of the grade, run record "937.5 MHz grade: trial placement and first passes").
   * - 30
     - Scaling the snoop budget with the period hands the L2 580 ps for a path that is mostly wire to the far L2. With 500 ps of wire and 180 ps of logic at 800 MHz, the L2 side needs about 655 ps at 937.5 MHz and fails at integration by 75 ps, though both sides sign off.
     - major
     - The snoop ports keep 680 ps, which leaves the block about 346 ps from the east pins to the spine's snoop register and back. The fetch, build and micro-op budgets keep their share of the period.
     - The placed and signed-off timing of the snoop ports at 680 ps; the integration notes give every budget of the grade.
     - Placed: snoop inputs +237.0 ps, outputs +183.9 ps; after the ECO stage, on sign-off's extraction, +88.4 ps and +75.5 ps. The top's sign-off passes its port budgets at 680 ps.

Line builder and APB crossing
-----------------------------

Release 1.1.1 and release 2.0 share five faults of the line builder, the flush handshake and the core side of the APB crossing. Each row gives the case at the ports. The repairs go into one re-implementation of both speed grades. Each fault has a directed testbench run, which was run with the testbench of commit 4b89ba5 on the RTL before the repairs (commit 4b8a8d0) and after them (commit 4b89ba5, seed 1, where every run of the bench's list passes; run record "Line builder and APB crossing repairs").

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 25 20 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - 31
     - A line at 0x1040 holds two not-taken branches, and the next group, at 0x1044, holds a plain micro-op, the line's third branch and two more plain ones. The group is split after its first micro-op, and its rest of three is longer than the line before it, so the rest's writes meet the first part's in queue macro 2. The builder dropped the group with the line in progress, both lookups missed, and every rebuild of the path was dropped again. A split at a micro-op out of reach (a line of one micro-op at 0x2000 and a group at 0x20C8) did the same.
     - major
     - The rest's micro-op for the shared macro waits a cycle in a register and is written in the next cycle. Only a group in that cycle whose writes need that macro, or the last free metadata pair, is dropped (Specification, "Build queue rows").
     - ``+test=split_rest`` (both cases above, then groups driven in the cycle after a long rest, some of them dropped by the rule; both lines of each split must hit with their counts). ``+test=random`` builds such splits too.
     - Failed before the repairs (``LINES`` 0 where 16 were due, ``DROPS`` 18 where 3 were). Passes after them. The random runs of seeds 1 to 4 after the repairs meet 151 to 165 splits with a long rest and 19 to 33 groups in the cycle after one, all judged by the model.
   * - 32
     - The decoders hold a group G fetched before a ``FLUSH`` write. The core raises the flush request in X and ``snoop_ready`` is low from X+1 to X+5. In the first cycle with ``snoop_ready`` high again, while the write's acknowledge is still crossing back, G arrives with ``build_start``, ``build_last`` and ``build_fresh``, which is legal because no ``FLUSH`` write has completed since its fetch. The builder ended its wait on G, and lookups after the write had completed hit the old micro-ops (15 of 15 over three flushes).
     - critical
     - The builder drops every group from X until the core sees the write's request fall, and the APB side keeps the request up until the transfer completes at the port (Specification, "Flush"). The message protocol model completes the write at the APB port as a step of its own, after the core's clear.
     - ``+test=flush_wait`` (G delivered in six rounds, from X+6 to the cycle before the write completes, then lookups of G). Message model variant 7, whose builder stops waiting when the core has done the flush.
     - Failed before the repairs (``DROPS`` 0 where 1 was due, and G hit after the write in every round). With the request falling at the edge that raises ``apb_pready`` (commit af8f25e), the round with G one cycle before the write's completion still failed, so the request now stays up until the completing edge (commit 61dcde3). All six rounds pass after the repairs. The message model holds with 4,088,475 states and its variant 7 fails on stale lines (``make model`` of commit 050f2d5).
   * - 33
     - Groups at 0x1000 (four plain micro-ops) and 0x1008 (three) are followed by a group at 0x100E with ``build_last`` that holds micro-ops A and B of the instruction at 0x100E and C at 0x1010. A filled line 0x1000, and B and C started a line at 0x100E, so a lookup of 0x100E hit with B in slot 0 and the core would run the instruction without A. A line of two not-taken branches followed by A and B with B a third branch, and a line filled exactly by A, did the same.
     - critical
     - Micro-ops in a row with one PC and no taken branch between them are one instruction. A cut inside an instruction moves back to its first micro-op, a line that a group fills exactly stays open until the next group shows where it ends, a line whose last instruction the next group continues is closed without it, and a group that would start a line inside an instruction is dropped (Specification, "Line build"). The decoders set ``build_last`` only at an instruction's end, which the builder cannot check.
     - ``+test=instruction_edge`` (the three cases, splits and full lines that meet two micro-ops of one instruction, full lines closed ahead of dropped groups, and lines cut back to nothing and past their second branch).
     - Failed before the repairs (``LINES`` 17 where 16 were due, ``DROPS`` 2 where 6 were, and hits with the wrong counts). Passes after them. The random runs of seeds 1 to 4 after the repairs meet 16 to 21 lines closed without their last instruction, all judged by the model.
   * - 34
     - A group at 0x9_FFFF_FFFC holds three plain micro-ops, the third at 0xA_0000_0000, and a group at 0x9_FFFF_FFB0 holds a direct branch whose target is 0xA_0000_0028. Both lines were built and hit, and the PCs rebuilt from the lookup's bits 47:33 gave 0x8_0000_0000 for slot 2 and 0x8_0000_0028 for the target. The builder compared only the group's address with the line's start.
     - critical
     - Every micro-op's PC and every direct branch's target is checked against the 8 GB region of the line's start, and the line is cut before the first one outside it. A group that starts a line, or the rest of a split, with a PC or target outside its own region is dropped (Specification, "Line build").
     - ``+test=region_edge`` (lines and branch targets at the boundary at 0xA_0000_0000, groups that start a line there, and splits whose rest crosses it).
     - Failed before the repairs (``LINES`` 10 where 7 were due, and a hit of 0x9_FFFF_FFFC with a count that no legal line has). Passes after them. Both groups above start a line, so they are now dropped and their lookups miss, which costs hit rate only.
   * - 35
     - A lookup misses in every cycle, and the core takes an APB read of ``MISSES`` at a count of 81 and acknowledges it. ``rst_n`` falls 12 ns later, before the APB side loads ``apb_prdata``. The reset's term in the read data's clock gate reloaded them at every core edge of the reset (81, 100, 101, 102), the last 625 ps before the ``apb_clk`` edge that loads ``apb_prdata``, and the read returned 102. With ``rst_n`` falling at once the read returned 0 during the reset.
     - major
     - The read data load only at the core edge that takes a counter read and hold through a core reset. The Interface document ("APB access and a reset of either domain") gives what a counter read, a ``CTRL`` write and a ``FLUSH`` write that the core took just before a core reset return or do.
     - ``+test=reset_read`` (the case above, ``rst_n`` falling at once, and a sweep of the reset over 26 points from before the request to after the load of ``apb_prdata``).
     - Failed before the repairs (17 errors over the sweep, values 0 and 36 for a take count of 24). Passes after them, with 26 reads completed at the count of their take and 2 taken after the reset. The core also keeps its acknowledge through a core reset while the request is up, because a short reset otherwise let it take the read again from R+3 and reload the read data at the edge that loads ``apb_prdata``. No test places a reset that short.

Response outputs between responses
----------------------------------

The Interface document ("Ports of uoc_top") requires ``uop_hit``, ``uop_count``, ``uop_busy`` and ``uop_data`` to be zero in every cycle in which ``uop_valid`` is low. Its row gives a case at the ports that the bench did not judge. The RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 25 20 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - 36
     - The output register of ``uoc_return`` resets ``uop_busy`` to 1 instead of 0. The flag is then high with ``uop_valid`` low through every core reset. The register's clock gate closes once the reset ends, since no response is due, so the flag also stays high until the first response after the reset. A core that reads ``uop_busy`` without ``uop_valid`` would take it for a busy miss. The bench read the four outputs only with ``uop_valid`` high, so the RTL of commit d32ae77 with this one-line change passed all twelve runs.
     - major
     - The bench checks the four outputs in every judged cycle with ``uop_valid`` low: inside a core reset, between responses and before the first response after a reset. Judging starts at the eighth cycle of the first core reset, because the registers hold arbitrary values before the reset has acted. The change is a sign-off fault of both tops (``tests/faults/uop_busy_reset.patch``).
     - Every run of the bench; sign-off's ``faults`` check of ``uoc_top`` and ``uoc_top_938``.
     - With the bench of commit a082a81, the fault fails all twelve runs, first in cycle 8 of the first reset, with 77 to 25,017 errors a run. The unchanged RTL passes all twelve runs at both levels of both grades, gate-level runs included, and sign-off's ``faults`` check passes at ``uoc_top`` and ``uoc_top_938`` in the release run of commit a082a81 (run record "Response outputs between responses"). The same register reset to ``uop_hit`` 1 or to ``uop_count`` 1 fails too, in the two runs tried.

Cases found sound
-----------------

The review also worked these cases through the plan and found no fault: lookup hit and miss latency (7 of 9 cycles), back-to-back lookups to one bank and to different banks, tag compare to data address in one cycle (about 650 ps of 1,250 ps at the slow corner), the return mux path, the port budgets on every edge, the bank boundary split, one-page snoop to acknowledge (7 of 10 cycles), clock insertion (520 of 595 ps), the IR-drop split, the widths of line, tag row, back-pointer store and page table entry, a snoop in the same cycle as a commit's valid bit, stale back-pointer bits after replacement and entry reuse, and fills during a 2 MB remap.

Status
------

All four configurations of releases 1.2 and 2.1 passed the release run of commit a082a81 (SIGNOFF PASS with ``--release``, 30 checks at each bank and 31 at each top, release note "Releases 1.2 and 2.1"). The bench's twelve runs, which hold the five directed runs of rows 31 to 35 and the check of row 36, pass on the repaired RTL at both levels of both grades, with line coverage of 99.3% in the bank and 99.8% at the top. The banks caught 30 of 30 mutants and the tops 29 of 30. The top's survivor opens a bank's output clock gate in every cycle, which by reasoning changes no output after the first reset. The project's own checks passed on the layouts of both grades.

All twelve testbench runs pass on the RTL at both levels under sign-off's design and bench checks. Runs chain several tests, so the five cases of the second review and the tests written for surviving mutants follow the existing run closest to them. In the sign-off of commit 09de55e they give ``uops_per_cycle`` 8, ``slots_per_line`` 8, ``lookup_latency`` 7 and ``snoop_ack_latency`` 7. The protocol models' results are given in the Protocol models document.

Both levels passed the release run of commit 6d443af (SIGNOFF PASS with ``--release``, run record "Release 1.0 run"): timing in both modes at SS and FF, IR drop (0.38% in the bank against 1.0%, 1.19% at the top against 1.5%, estimates on the per-macro power figures), DRC on the windows that the sign-off command samples, LVS traced to the cell pins without device extraction, gate-level runs of the bench from three random starts and from all ones, coverage, mutants and the kept-line fault. The project's own checks passed on the same build, the four-state reset check from all X and from all ones included.

The sources of commit 1cdda66, which adds ``kept_line``, ``busy_miss``, the queue filled from misses and the full replacement test, pass lock, design, bench, coverage and mutants at both levels (SIGNOFF PARTIAL). Gate-level runs, timing and the layout checks were not run for these commits. The twelve runs take 9 seconds of simulation together.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Check
     - ``uoc_bank``
     - ``uoc_top``
   * - lines covered
     - 298 of 300 (99.3%)
     - 887 of 889 (99.8%)
   * - branches covered
     - 97 of 98 (99.0%)
     - 340 of 342 (99.4%)
   * - mutants caught, all
     - 29 of 30
     - 30 of 30
   * - mutants caught, control
     - 20 of 20
     - 20 of 20

The bank's one survivor holds the flag that marks slot 7 as past the line's second taken branch. That flag only matters when slots 0 to 6 hold fewer than two taken branches, and then the second run can only start at slot 7 itself, whose own offset the flag also removes, so every PC and target stays the same and no line can show it. Its equivalence proof did not finish within the sign-off command's limit, so it counts as a survivor. A copy of the bank with that change passes all twelve runs.
