Kangasala-UOC specification
===========================

Kangasala-UOC is the decoded micro-op cache of the core. Every cycle it can take one lookup from the branch predictor (a virtual fetch-block address, a context ID and the predicted directions of up to two taken branches) and, on a hit, return one line of up to eight micro-ops. Each micro-op leaves the cache expanded to 96 bits with its PC and branch target rebuilt. Lines are built from the decoders' output and written in the background. They are invalidated through a physical page inclusion table when the L2 snoops or remaps a page.

The block is closed on ASAP7 at 800 MHz as a top level (``uoc_top``) with four copies of one bank partition (``uoc_bank``). The ports, the micro-op and tag entry formats and the APB registers are given in the Interface document, and the protocol models in the Protocol models document. This document says how the design works, cycle by cycle, and how it is laid out.

Organisation
------------

The 1,024 lines are held in four banks of 64 sets and 4 ways. Address bits 7:6 select the bank and bits 13:8 the set, so four consecutive 64-byte fetch blocks land in four different banks.

======================================  =======  ==========================================
Unit                                    Level    Storage
======================================  =======  ==========================================
Tag array and way select                bank     one 64x256 macro (``fakeram7_64x256``)
Line valid bits and replacement state   bank     flops (256 valid bits, 64 x 3 pseudo-LRU)
Line data and micro-op expansion        bank     four 256x128 macros (``fakeram_256x128``)
Back-pointer slice and its arbiter      bank     one 256x128 macro (``fakeram_256x128``)
Bank steering and fill scheduling       top
Line builder and build queue            top      eight 64x64 1R1W macros (``fakeregfile_64x64``)
Page inclusion table                    top      two 64x28 macros (``fakeram7_64x28``), valid bits in flops
Invalidation sequencer                  top
Return mux and output register          top
APB registers and clock crossing        top
======================================  =======  ==========================================

``SLOTS``, the number of micro-ops in a line, is 8. The requirements accept 6 to 8, and every response bus is ``SLOTS`` x 96 bits wide, so this is the parameter that moves area and throughput most. The four data macros stay at every value.

Memories behind the macros
--------------------------

Every macro is reached through a wrapper in ``rtl/``. Macro reads are registered inside the macro and take 218 ps from the clock edge in the kit's only (typical) view. Except for the build queue, every macro has a single port, so a read and a write of the same macro never happen at one edge. Valid bits are kept in flops everywhere, so no output depends on macro contents left from before a reset.

Stored line
~~~~~~~~~~~

A line is kept in the four data macros of its bank at address ``{set, way}``. Slot ``k`` is a stored micro-op (the 64-bit format of the Interface document) and sits in data macro ``k/2``, in bits 63:0 for even ``k`` and 127:64 for odd ``k``. Slots at and above the line's count are written as zero and never returned. The line's count, context, branch count and directions are in its tag entry, not in the data.

Tag row
~~~~~~~

A row of the tag macro holds the four tag entries of one set, way ``w`` in bits ``64*w+63`` to ``64*w``. The tag entry format is given in the Interface document. The tag macro has no bit mask, so a fill always writes the whole row back (the row it read, with the victim's entry replaced).

Back-pointer rows
~~~~~~~~~~~~~~~~~

A bank's back-pointer macro holds, for every page table entry ``e``, one bit for each of the bank's 256 lines. The line index is ``{set, way}`` (8 bits). Row ``2*e + line[7]`` holds the line's bit at position ``line[6:0]``. For example, line 0x93 (set 36, way 3) of page table entry 5 is bit 19 of row 11.

A bit that is set means that the line may depend on the entry's page. Bits are never cleared one at a time. A line that is replaced leaves its bit behind, and a freed entry keeps its rows when it is allocated again. The fill that allocates it writes only its own row in its own bank afresh, and the entry's other row and its rows in the other banks keep their old bits. Such stale bits can only cause extra invalidations.

After every reset the bank writes all 256 rows to zero, one row a cycle, before any other access to the macro. The macro then never returns a row that was not written. A fill's back-pointer accesses wait for the sweep to end, while its tag slots, victim choice and data write go ahead, so a fill committed soon after a reset keeps its window open until the sweep is over (its valid bit is set in R+261 at the earliest, see Core reset). An invalidation that arrives during the sweep is ignored by the bank, which is safe because none of its lines can be valid yet.

Page table entry
~~~~~~~~~~~~~~~~

The page inclusion table has 128 entries in 64 sets of two ways. Way ``w`` is macro ``w`` of the two 64x28 macros, and the set is page number bits 5:0. The macro holds the whole 28-bit page number, so a compare needs no other field. The entry number sent to the banks is ``{way, set}`` (7 bits). The valid bits (128) and an age bit for each set, which names the older way, are flops.

Build queue rows
~~~~~~~~~~~~~~~~

The build queue holds 32 lines in its eight 64x64 macros. Queue line ``q`` uses two rows. Row ``2*q`` holds the micro-ops, slot ``k`` in macro ``k``, written straight from the build port as the groups arrive, so the line in progress keeps no micro-ops in flops. Only one micro-op of a split group's rest can wait a cycle in a register (see below). Row ``2*q+1`` holds the line's metadata, a 128-bit word in one pair of macros (``2*p`` for bits 63:0, ``2*p+1`` for bits 127:64). The builder picks the pair ``p`` from those that no slot write uses in the cycle that closes the line, and the queue keeps that 2-bit choice for each line in flops.

===========  ====================================================================
Bits         Field
===========  ====================================================================
46:0         start address of the line (lookup address bits 47:1)
58:47        context ID
62:59        micro-ops in the line
63           the line spans two pages
91:64        page number 0, the ``build_ppn`` of the group that starts the line (also when the line starts with the rest of a split group)
119:92       page number 1 (equal to page number 0 for a one-page line)
121:120      taken bits of the first and second branch (bit 120 first)
123:122      number of branches (0 to 2)
127:124      zero
===========  ====================================================================

The commit builds the tag entry, the bank and the set from these fields. In one cycle the queue can take the micro-ops of a group, the rest of a split group in the next line's row, the metadata of the line that the group closes and the metadata of a line closed just before it, because each of these uses macros that no other write uses in that cycle. There is one exception. When the line held ``n`` micro-ops before a split group and the rest holds more than ``n``, the rest's micro-op for slot ``n`` and the group's first micro-op both need macro ``n``. The rest's micro-op is then held in a register and written in the next cycle, and a group handled in that cycle is dropped if its own writes need macro ``n`` or leave no metadata pair free (Interface document, "Build group in the cycle after a long split"). For example, a line that holds two branches (``n`` = 2) followed by a group of four whose second micro-op is a third branch writes one micro-op into macro 2 of the old line's row and three into macros 0 to 2 of the next line's row, so the third of those is written a cycle late.

Lookup
------

A lookup is driven on ``fetch_*`` in cycle 0 and answered on ``uop_*`` in cycle 7. The limit is 9 cycles, so two stages are held in reserve for timing repairs. The fetch port has no ready signal, and a lookup is accepted in every cycle outside reset.

=====  ===================  ===================================  ===========================================================
Cycle  Unit                 Register loaded at the end           Work in the cycle
=====  ===================  ===================================  ===========================================================
0      top, spine north     fetch port register                  request arrives from the predictor
1      top to bank          bank input registers                 bank decoded from address bits 7:6, ``lookup_valid`` to
                                                                 that bank only, address, context and directions to all four
2      bank                 tag macro address                    set is address bits 13:8
3      bank                 data macro address                   tag compare of four ways with valid bits, context and
                                                                 directions, way select, address ``{set, way}``
4      bank                 expansion registers                  data macro read, start of expansion
5      bank                 bank output register (``resp_*``)    PC and branch target rebuild
6      top, spine south     top output register (``uop_*``)      return mux of the four banks
7      top                                                       response valid at the ports
=====  ===================  ===================================  ===========================================================

A way hits when its valid bit is set, its tag and context equal the lookup's and its first ``nbr`` direction bits equal the predicted ones. The bank asserts that at most one way hits. A fill clears every way that one lookup could hit together with the new line (see Fills in the bank), so this holds by construction, and a simulation stops when it fails.

On a hit the bank rebuilds the PCs. Run 0 starts at the lookup address, and each taken branch starts the next run at its target, so for slot ``k`` the PC is the run start plus twice the offset. A line holds at most three runs. Slots at and above the count are driven as zero, and a miss returns a zero count and zero data.

Every lookup that a bank takes gets exactly one response, a hit or a miss. A bank that is not answering drives every ``resp_`` output to zero, so the return mux is an OR of four buses. It is built in two levels, the two north banks and the two south banks first, and the two merged buses then meet at the output register. The register loads ``uop_valid``, ``uop_hit``, ``uop_count`` and ``uop_data`` at the end of cycle 6.

Back-to-back lookups to one bank, or to different banks, need no stall, because each response comes a fixed seven cycles after its request. A lookup to a bank that is writing a fill can be answered as a miss (see Fills in the bank).

With ``CTRL.ENABLE`` clear, every lookup is still accepted and answered, but as a miss. The steering then sends it to no bank, and a token that runs beside the bank pipeline becomes the miss in the output register.

Line build
----------

The decoder build port delivers a group of up to four micro-ops per cycle with the group's address, context and page numbers. The builder registers the group, rebases each micro-op's offset to the start of its run, and packs groups into lines of up to ``SLOTS`` micro-ops with at most two branches and at most two pages.

The bytes of one group lie in at most two 4 KB pages. ``build_ppn`` is the page of the group's first byte, and ``build_second_ppn`` the other page when ``build_two_pages`` is set. A group needs both when it runs across a page boundary, when one of its instructions has bytes in both pages, or when a taken branch in it leads to another page. A line depends on every page of every group that it takes micro-ops from, and the line's pages are recorded in the page table and the back-pointer rows, so a snoop of either page clears it. For example, a group at 0x1FF8 with four 4-byte instructions has two of them in the page of 0x1000 and two in the page of 0x2000, and its line depends on both.

The line in progress is closed before a group when the group has ``build_start`` set, when the group's address bits 47:33 differ from those of the line's start, or when its pages would give the line a third page. Otherwise the line takes the group's micro-ops up to a cut before the first one that it cannot take: the line's third branch, a micro-op out of reach of its run start (see below), a micro-op whose PC or branch target lies outside the 8 GB region of the line's start, or the micro-op that would be the line's ninth. A cut that would fall inside an instruction moves back to the instruction's first micro-op. A cut before the group's first micro-op closes the line before the group. A cut after it splits the group: the micro-ops before the cut end the line, and the rest start a new line at the PC of their first micro-op. The line also ends after a group with ``build_last`` set, and the next group then starts a line at its own address, with or without ``build_start``. Both parts of a split group take the group's pages, so the line that starts with the rest can depend on a page that it does not touch, which only costs an extra invalidation. For example, a line that holds five micro-ops and one branch, followed by a group of four with a branch in its second micro-op, takes three micro-ops of that group and is full, and the fourth micro-op starts the next line.

A stored offset (``off``) has 7 bits, so a micro-op must lie 0 to 127 halfwords after the start of its run. A micro-op outside that range closes the line just before it, and within a group the line is split there in the same way. For example, in a line whose run starts at 0x1000, a micro-op at 0x10FE (127 halfwords on) is still taken, and one at 0x1100 closes the line and starts the next one at 0x1100. All micro-ops of one instruction share its PC, so such a cut never falls inside an instruction.

Lines begin and end between instructions, because a hit must return whole instructions and a lookup of an instruction's address must return it from its first micro-op. Every micro-op carries the PC of its instruction, so the builder takes a micro-op as continuing the instruction of the micro-op before it when both have the same PC and the one before is not a taken branch. For micro-op 0 of a group without ``build_start``, the one before is the last micro-op of the group driven before it, whether or not that group was taken. A group with ``build_start`` never continues, and neither does the first group after a core reset. For example, take a line that holds the seven micro-ops from 0x1000 to 0x100C and a group at 0x100E whose micro-ops A and B belong to the instruction at 0x100E, followed by C at 0x1010. The line could take A as its eighth micro-op, but the cut would then fall between A and B, so it moves back to A, the line is closed with seven micro-ops, and the group starts a line at 0x100E.

A line that a group fills exactly without ``build_last`` stays open until the next group is handled, because only that group shows whether the line ends inside an instruction. If the group does not continue the line's last micro-op, it closes the line before itself. If a group continues the line's last instruction and the line must be closed before the rest of it (the line is full, or a cut or a third page falls there), the line is closed without that instruction, and the group is dropped. A line that this would leave empty is dropped too. For example, a line that a group fills exactly with A, the first micro-op of the instruction at 0x100E, is closed with its first seven micro-ops when the next group begins with B. Both closes happen even when the group is dropped for another reason, provided that one queue place is free and no drop window or core reset is in progress. A full line that no group follows stays open and is not committed.

A group is dropped when:

- the queue cannot take all of its writes in that cycle (in particular when all 32 lines are in use, or in the cycle after a split whose rest is longer than the line before it, see Build queue rows),
- the drop rule of a snoop, remap or flush applies,
- ``CTRL.ENABLE`` is clear,
- it starts a line, or is split so that its rest starts one, and the new line cannot take those micro-ops whole, because they hold three branches, would need a split at a micro-op too far from its run start, or hold a PC or branch target outside the 8 GB region of the new line's start,
- it starts a line with a micro-op that continues the group before it, which can happen after a group with ``build_last``,
- it continues the line's last instruction where the line must be closed, as above,
- it has ``build_count`` of zero,
- an earlier group was dropped and no group with ``build_start`` has been taken since, or
- the builder is waiting for a fresh group (see below).

A dropped group drops the line in progress with it, except a full line, or a line without its last instruction, that is closed before it as above, and every later group is dropped as well until a group with ``build_start`` set is taken. A line therefore always begins at a lookup entry point, never has a gap and never begins or ends inside an instruction. Dropping only costs hit rate.

The builder cannot see whether a group follows the previous one on the decoded path, because a micro-op carries no instruction length. The decoders therefore set ``build_start`` on every group that does not continue the previous group's path, after a redirect for example. ``build_start`` closes the line in progress before the group, so that line ends with the micro-ops that it already holds. For the same reason the decoders set ``build_last`` only on a group that ends with the last micro-op of an instruction.

Groups decoded from bytes that were fetched before a snoop's acknowledge can still reach the build port after it, and no later snoop would remove their lines. The builder therefore waits for a fresh group after every snoop or remap, every flush and every core reset. From the start of the drop window (see Ordering rules) or of the reset it drops every group until one arrives with both ``build_start`` and ``build_fresh`` set outside a drop window, and that group is handled as usual. For a flush the builder's drop lasts until the core sees the ``FLUSH`` write's request fall (see Flush). The decoders set ``build_fresh`` only on a group whose bytes were all fetched after the latest ``snoop_ack``, the latest completed ``FLUSH`` write and the end of the latest core reset, and they set it at least on the first such group with ``build_start``. Until they do, the cache builds nothing.

``DROPS`` counts every group that is driven with ``build_valid`` high outside a core reset and not taken, whatever the reason, including the groups skipped while the builder waits for ``build_start``. A line that is dropped later, in the queue or in its commit, is not counted there, and it is missing from ``LINES``.

Commit
~~~~~~

Commits are strictly serial. The commit of a line starts only when the line before it has set its valid bit or been dropped, and it runs as follows (one page, found in the table, with the queue read in the first cycle).

=====  ==========  ===================================================================
Cycle  Step        Work in the cycle
=====  ==========  ===================================================================
0      idle        queue metadata row read
1      metadata    metadata registered
2      read        page table set of page 0 read
3      compare     both ways compared, entry chosen
4      data        queue micro-op row read, macros 0 to 3
5      beat 0      fill bus registers take beat 0, macros 4 to 7 read
6      beat 1      beat 0 on the fill bus, registers take beat 1
7      wait        beat 1 on the fill bus
13     wait        ``fill_done`` seen, the line is popped
=====  ==========  ===================================================================

A page that is missing from the table adds a write cycle after its compare. The page takes a free way of its set if there is one (way 0 when both are free), and otherwise the older way, which is then evicted. An entry that the committing line itself uses (its other page can fall into the same set) is never the victim. The eviction sends the old entry to the banks in the write cycle, exactly as a snoop's match is sent, and the new page number is written at the same edge. A line on two pages repeats the read and compare for page 1. The fill carries ``fill_new0`` or ``fill_new1`` for an entry that this commit has just allocated.

Note that the eviction is kept safe by timing alone, with no handshake. With W the write cycle, the banks read the evicted entry's two back-pointer rows at the ends of W+2 and W+3, and beat 0 of the fill is on the bus at W+3 at the earliest, so the fill's fresh write of the reused entry's row comes at W+7 (F+4) at the earliest. If the commit sequence is ever shortened by four cycles or more, that fresh write would wipe the bits of lines that the eviction has not yet cleared, so any change to the commit timing must keep this margin and be checked again in the pipeline model.

A commit therefore takes 14 cycles for a one-page line that is found in the table and up to 18 for a line on two pages, if the bank's tag macro is free. The drop rule stops a commit at once up to its beat 0. Once beat 0 is out, beat 1 follows and the commit still waits for ``fill_done``, which the bank gives for a dropped fill too. The top never starts a fill while ``fill_drop`` is high, and never starts the next fill before the previous one's ``fill_done``.

Fills in the bank
~~~~~~~~~~~~~~~~~

The bank keeps the two beats in a fill buffer, which also serves as the fill bus input register, and then uses its tag macro in two slots. A tag macro slot is a cycle in which no lookup is in the bank's tag stage. After 16 cycles of waiting for one, the fill takes the next cycle anyway, and the lookup that loses its tag access is answered as a miss. The table counts from cycle F, in which beat 0 is on the fill bus, and shows a fill that finds both slots free and updates one back-pointer row that is not new.

=====  =============================================================================
Cycle  Registered at the end of the cycle
=====  =============================================================================
F      beat 0 and the line's fields registered
F+1    beat 1 registered
F+2    first slot, the set's tag row read
F+3    victim chosen, the valid bits of the cleared ways reset and the pseudo-LRU state moved off the victim, merged row registered
F+4    second slot, the merged row written, back-pointer row of page 0 read
F+5    data macros written at ``{set, way}``, back-pointer row written with the line's bit
F+6    valid bit set, ``fill_done`` (high in F+7)
=====  =============================================================================

A valid way that holds exactly the incoming line's tag entry (every field equal) means that the line is already cached. The fill then keeps that way and ends after its first slot: it clears no valid bit, skips the second slot and the data write, and leaves the valid bit as it is. Its back-pointer update is made as usual for that way, and ``fill_done`` follows it. This matters for a short loop that misses several times before its first commit, because each further copy in the queue would otherwise clear the line's valid bit while it waits for its second slot, and every lookup in that time would miss and send the loop for building again.

Otherwise a valid way is the same line as the incoming one when its tag and context are equal and the two lines' directions agree on every branch that both of them hold (the first ``min(nbr)`` direction bits). Exactly those are the ways that one lookup could hit together with the new line. Every such way is cleared at the victim choice and the new line is written into the lowest of them. When there is none, the victim is the pseudo-LRU way. Lines at one entry point that part at a common branch therefore stay side by side, and no lookup can hit two ways.

The pseudo-LRU state of a set is three bits, all zero after a core reset and left as it is by a flush. Bit 0 names the pair of ways that was used less recently (0 for ways 0 and 1, 1 for ways 2 and 3), and bits 1 and 2 name the less recently used way within pair 0 and pair 1. The pseudo-LRU way is therefore ``{b0, b0 ? b2 : b1}``. A hit on way ``w`` and the victim choice of a fill for way ``w`` (a kept line included) both point the set away from ``w``: bit 0 becomes the inverse of ``w[1]``, and the bit of ``w``'s pair becomes the inverse of ``w[0]``. An invalid way gets no preference. For example, four fills into one set after reset go to ways 0, 2, 1 and 3 in that order, and a fifth fill with no hit in between replaces way 0 again.

For example, take a set that holds line A (no branch) and a new line B at the same entry point with one branch, taken. A and B agree on every common branch (there is none), so B replaces A. A second new line C at that entry point with its branch not taken parts from B at that branch and goes into the pseudo-LRU way, next to B. If a line D with no branch then arrives, it agrees with both B and C, so both ways are cleared and D is written into the lower of the two.

A row flagged new is written at once, without a read, with only this line's bit, so it drops the bits of the entry's earlier use. A row that is not new is read and written back in the next cycle. For a line on two pages the second row follows the first, so the valid bit is set up to two cycles later (at F+8). The back-pointer accesses wait while an invalidation holds the macro, and a row that was read is read again if an invalidation comes between the read and the write.

The data write always falls on the data slot of the lookup that lost the second tag slot, or on an idle data slot, so no data macro edge carries a read and a write. Between the victim choice and the valid bit's setting every cleared way misses, while the other ways answer as usual. The back-pointer writes always happen at an earlier edge than the valid bit is set, which is the order that invalidation relies on.

The bank registers ``fill_drop`` and abandons a fill whose valid bit is not yet set at the first edge at which that registered copy is high. The fill makes no tag, data or back-pointer write and sets no valid bit in that cycle, and ``fill_done`` pulses in the next cycle. For a snoop accepted in cycle 0 that edge is the end of cycle 2. A fill whose beat 0 is on the bus in cycle 1 is still waiting for beat 1 then, and is abandoned one edge later. A slot that falls in the abandon cycle is not taken, so the lookup in the tag stage reads its row as usual. A victim choice in that cycle still clears the chosen ways and moves the pseudo-LRU state, so the victim's line is gone although the new line is never written. The bank tests the drop in every cycle of the fill, because a flush can raise and lower ``fill_drop`` within a few cycles.

Misses and uop_busy
~~~~~~~~~~~~~~~~~~~

``uop_busy`` is set on two kinds of miss, and on no other response. Every hit has it clear.

- A slot miss: the lookup's tag read fell in one of a fill's two tag slots. Such a lookup never reads its tag row, so it misses whatever the set holds, and ``uop_busy`` tells the decoders that the line may well be cached and that the path must not be sent for building. A fill takes a slot from a lookup only after 16 waiting cycles with a lookup in the bank's tag stage in each of them, so the lookup that loses it is at least the 17th of an unbroken run of lookups to that bank, and one fill costs at most two such misses (one for a kept line).
- A fill-line miss (from release 1.1): the lookup compares while a fill in its bank has cleared its victim way and not yet set its line's valid bit, and the fill's line would hit it once valid. That is the same set, the same tag entry address and context, and the hit test's direction terms of the fill's entry (the first direction bit when the line holds a branch, the second when it holds two).

The fill-line window covers the compare cycles from the one after the victim choice up to and including the cycle that sets the valid bit. With both slots free these are F+4 to F+6 in the table above, so the lookups whose tag stage is F+3, F+4 and F+5 (F+3 to F+7 for a line on two pages, whose valid bit comes later). The lookup whose tag stage is the cycle that sets the valid bit compares after it and hits. If the fill is abandoned, the window ends with the cycle in which the registered ``fill_drop`` is first seen high, and the next lookup of the line misses with ``uop_busy`` clear, since the line was never made valid. A kept line clears no way, so its fill opens no window.

The fill has cleared, at its victim choice, every valid way that a lookup of its own line could hit (the ways that hold the same line, see above), so no fill-line lookup can hit, and the compare needs no term of the way hits. It compares the lookup's compare-stage registers with the fill's held entry and set, and adds no register.

Other misses on the ways that a fill has cleared keep ``uop_busy`` clear, because their lines are really gone. These are the misses on the pseudo-LRU victim, and the lookups of a replaced line at the same entry point whose directions part from the fill's line at a branch that only the fill's line holds. Release 1.0 answered every miss in the window with ``uop_busy`` clear but for the second slot's, the fill's own line included.

Each kind of miss costs the decoders the following:

- A slot miss: the path is decoded for the core and not built. If its line was not cached after all, the next lookup of the path misses with ``uop_busy`` clear and the path is built then, one miss later.
- A fill-line miss: the path is decoded for the core and not built, and the line is valid a few cycles later. If a snoop or flush drops the fill, the next lookup misses with ``uop_busy`` clear and the path is built then.
- A miss because no valid way holds the line: the path is built, as it must be.
- A miss on another cleared way: the path is built again, as a plain rebuild, since its line is gone.
- A miss while ``CTRL.ENABLE`` is clear: nothing, since the builder drops every group.

Fill timing at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

Every step of a fill follows from what is driven and seen at the top's ports, so a testbench can place each fill-line window exactly. The cycles below are core clock cycles at the ports, with a build group driven in cycle B and a lookup driven in cycle L.

A group is in the build port register in B+1, and the builder writes it into its line's queue rows in that cycle. A line is written to the queue, that is closed, in B+1 when group B closes it, either before itself (``build_start``, another 8 GB region, a third page, a cut before its first micro-op), without the line's last instruction, or with itself (``build_last``, a split). A line that group B fills exactly without ``build_last`` is closed in the cycle in which the next group is handled. The rest of a split group that also has ``build_last`` is written one cycle later, in B+2, and a group handled in that cycle closes it before itself. The rest is written even when the group of B+2 is dropped, but not when a drop window or a core reset starts in B+2. A rest micro-op that waits for its macro is written in B+2 too. A line written in cycle W can be read by the commit from W+1 on.

The queue holds 32 lines. A line takes its place at the end of its write cycle and gives it back at the end of the cycle in which its commit sees ``fill_done``. Every taken group needs a free place, and a group that closes the line in progress before itself, or that is split, needs two. A group that finds fewer is dropped, as is a group dropped for any other reason listed in Line build. A full line, or a line without its last instruction, that is closed before a dropped group needs one free place, and without it the line is dropped too.

The commit engine starts a line in the first cycle in which it is idle, the queue holds a line and no drop window or flush is open. That cycle is the commit's cycle 0. The engine is idle again two cycles after the bank finishes the fill (sets the valid bit, ends a kept line or abandons the fill), because ``fill_done`` comes one cycle later and the engine leaves its wait state at the end of that cycle. The commit's steps are:

=================================  ===========================================================
Step (one cycle each)              Taken
=================================  ===========================================================
idle, metadata, read, compare      always, for page 0
write                              when page 0 is not in the page table
read, compare                      when the line has two pages, for page 1
write                              when page 1 is not in the page table
data, beat 0                       always
beat 1 (beat 0 on the fill bus)    always, this is cycle F of the bank's table
=================================  ===========================================================

So F is cycle 6 of the commit for a line on one page found in the table, with one more cycle for each page that is allocated and two more for a second page. A page is looked up when its compare runs, so a page that the commit before allocated is found. Of the two ways of a page table set, the older way is the one written less recently, and way 0 counts as the older one after a reset.

In the bank, a lookup driven in cycle L is in the tag stage in L+2 and compares in L+3. Counting from F:

- The first slot is the first cycle from F+2 on with no lookup in the tag stage, or F+18 if every cycle from F+2 to F+17 has one. The victim is chosen in the cycle after the first slot (P).
- A kept line ends its slots there. Otherwise the second slot is the first cycle from P+1 on with no lookup in the tag stage, or P+17 if every cycle from P+1 to P+16 has one, and the data write follows in the next cycle.
- The back-pointer accesses start in P+1 and take the macro in cycles in which neither the sweep after a core reset nor an invalidation holds it. A page flagged new is written in one such cycle. Any other page is read in one and written in the next, and if that next cycle is held, the row is read again. The row of page 1 follows the row of page 0. Call D the cycle of the last write.
- The valid bit is set in V, the later of the cycle two after the second slot and D+1. ``fill_done`` is high in V+1.
- A kept line sets no valid bit and finishes in D+1, with ``fill_done`` high in D+2.

With both slots free and one page, this gives the table's F+3 for P, F+5 for D and F+6 for V. The fill-line window covers the compares from P+1 to V, which are the lookups driven from P-2 to V-3. A slot taken after 16 waiting cycles takes the tag read of the lookup driven two cycles before it, which misses with ``uop_busy``.

A drop window or flush that opens while a fill is in flight abandons it as described in Fills in the bank. For a snoop, remap or flush, the builder drops every group that it handles and the queue every line that it holds from the cycle after acceptance (from X for a flush) until the cycle after ``fill_drop`` falls (for a flush the builder goes on until the write's request has fallen, see Flush), and a commit that has not reached beat 1 returns to idle. A line in the queue is therefore never committed once such a window opens, even if it has no page of the request.

Invalidation
------------

The snoop port takes one request at a time with a valid and ready handshake. A request is a one-page snoop, a one-page remap or a 2 MB remap, and each accepted request gets exactly one ``snoop_ack`` pulse. Snoops and remaps of one page are handled the same way inside the cache. Latency is counted from the cycle in which the request is accepted (``snoop_valid`` and ``snoop_ready`` both high).

One-page snoop
~~~~~~~~~~~~~~

The sequencer reads one set of the page table. For a matching entry it sends the entry number to all four banks, and each bank reads the entry's two back-pointer rows and clears the valid bit of every line whose bit is set. The invalidation has absolute priority on the back-pointer macro, so its timing is fixed.

=====  ========================  ====================================  =====================================================
Cycle  Unit                      Register loaded at the end            Work in the cycle
=====  ========================  ====================================  =====================================================
0      top, spine at channel     snoop port register                   handshake completes
1      top                       page table macro address              set is page number bits 5:0
2      top                       entry number register                 compare of both ways with the valid flops
3      top to bank               bank input registers                  ``inval_valid`` and ``inval_entry`` to all four banks
4      bank                      back-pointer address, row ``2*e``
5      bank                      back-pointer address, row ``2*e+1``   valid bits cleared under row ``2*e``
6      bank, top                 valid flops, acknowledge register     valid bits cleared under row ``2*e+1``
7      top                                                             ``snoop_ack`` high
=====  ========================  ====================================  =====================================================

The limit is 10 cycles from acceptance to acknowledge. A snoop that matches no entry is acknowledged in the same cycle 7. The matching entry is freed (its valid bit cleared) at the end of cycle 2 and keeps its back-pointer rows. The entry number is ``{way, set}``, so a match in way 1 of set 5 sends entry 69.

2 MB remap
~~~~~~~~~~

A 2 MB remap covers 512 pages, and the table is indexed by the low page-number bits, so the remap walks all 64 sets, one set a cycle, and compares page number bits 27:9 of both ways. Every matching entry is sent to the banks and freed. A bank can take a new ``inval_valid`` only every second cycle, because each entry needs two back-pointer reads, so the walk pauses on a match. The set after a match is read again, since its first read was made before the match was known. A set with one match costs the walk one extra cycle and a set with two matches three, the second entry following the first two cycles later.

The acknowledge comes five cycles after the last entry is sent, as for a one-page snoop. A walk without a match is acknowledged in cycle 69 after acceptance, and one in which every set matches twice (all 128 entries) in cycle 261.

Eviction
~~~~~~~~

An eviction for a commit sends the victim entry to the banks on the same ``inval_`` wires. It never lowers ``snoop_ready``, so the L2 sees no stall from it. A snoop accepted in the cycle of the eviction or later sends its own entry at least two cycles after the eviction's, so the banks see the two apart, and a snoop accepted earlier stops the commit before its page table write.

Flush
~~~~~

A write to ``FLUSH`` with bit 0 set clears every line and every page table entry. The request reaches the core domain through the APB crossing and raises the flush request in cycle X. From X on, the builder and the queue drop everything, and ``snoop_ready`` is low from X+1. A snoop that is already open finishes first, and the flush then goes on with its cycle X+1 in the cycle of that snoop's ``snoop_ack``. The sequencer clears the page table valid bits at the end of X+1 and pulses ``inval_all``. Each bank registers the pulse and clears all 256 valid bits at the end of X+3, and ``fill_drop`` is high from X+2 to X+4, so a fill that had not set its valid bit by the end of X+2 is abandoned. The core acknowledges the request in X+5, and the APB write completes after the acknowledge has crossed back.

The decoders may mark a group fresh until the ``FLUSH`` write has completed, so the builder goes on dropping every group, with ``build_start`` and ``build_fresh`` or without, until the core sees the APB side's request fall. The APB side keeps its request up until the transfer completes, and lowers it at the ``apb_clk`` edge after the one that raises ``apb_pready``. The core's synchronised copy is low from the second core edge after that one (the third when the synchroniser resolves late). Every group driven before the cycle that begins at that core edge is dropped and counted in ``DROPS``, and from that cycle on the builder waits for a fresh group as after any drop window. The queue, the commit engine and the sequencer keep the timing above. After an APB reset that cuts the write short, the builder's drop ends when the request has fallen in the core domain or when the flush's own drop ends, whichever is later.

How long snoop_ready stays low
------------------------------

Requests are accepted one at a time, so a request that arrives behind another waits. The figures below count the cycles in which ``snoop_ready`` is low after an acceptance. The testbench measures each of them.

==========================================  ==================================================
Cause                                       ``snoop_ready`` low for at most
==========================================  ==================================================
one-page snoop or remap                     6 cycles, high again in the cycle of ``snoop_ack``
2 MB remap                                  68 cycles, plus 1 for each set with one match and
                                            3 for each set with two, 260 cycles at most
eviction for a commit                       0 cycles
flush                                       5 cycles after any open snoop is done
core reset                                  from A+3 to R+3 (see Resets)
==========================================  ==================================================

A one-page snoop that waits behind a 2 MB remap is therefore acknowledged by cycle 268 after the remap's acceptance. The 10-cycle limit counts from acceptance and is met in every case.

Ordering rules
--------------

These rules make invalidation safe. The protocol models check them.

1. Every line whose valid bit is set has, for each of its pages, a valid page table entry whose back-pointer row holds the line's bit, except while an invalidation in flight will still read the line's bit or an ``inval_all`` in flight will clear it.
2. A commit sets its back-pointer bits at an earlier edge than its valid bit.
3. From the cycle in which a snoop, remap or flush is accepted until its acknowledge or completion, every line in the builder, in the queue and in a commit that has not yet set its valid bit is dropped, and groups arriving at the build port are dropped too. The top raises ``fill_drop`` from the cycle after acceptance up to the acknowledge cycle, and drops groups for one cycle longer, to cover a group still in the build port register. A bank abandons a buffered fill while its registered copy of ``fill_drop`` is high.
4. Valid bits are cleared before the acknowledge is driven.
5. After the drop window the builder takes no group until one with ``build_start`` and ``build_fresh`` arrives, so no group decoded from bytes fetched before the acknowledge is built. After a flush the builder's drop lasts until the core sees the ``FLUSH`` write's request fall, which is after the write has completed at the APB port, so no group decoded from bytes fetched before that is built either.
6. A line depends on every page that its micro-ops' bytes lie in, so a group with bytes in two pages gives its line both.

Rule 1 needs its exception because the table runs ahead of the banks. A snoop frees its entry at the end of cycle 2 but clears the lines at the ends of cycles 5 and 6, an eviction writes the new page at the edge that sends the victim, and a flush clears the table two edges before the banks clear their valid bits. In each of these windows the line is already doomed.

Here is why the rules are enough. Take a snoop of page P accepted in cycle 0 and a line L that depends on P. If L's valid bit was set at the end of cycle 1 or earlier, then by rule 2 its bit was in the back-pointer row by the end of cycle 0, and by rule 1 P had a valid entry, which the compare in cycle 2 finds. The bank reads that row at the end of cycle 4 or 5 and clears L. If L had not set its valid bit by the end of cycle 1, the bank sees ``fill_drop`` from cycle 2 on and never sets it. Either way L is invalid by the end of cycle 6, before ``snoop_ack`` in cycle 7. A lookup driven in the acknowledge cycle or later reads the valid flops in its cycle 3, so it cannot hit L. Lookups accepted before the acknowledge may still hit, as the requirements allow.

Rules 5 and 6 cover the lines that are built after the acknowledge. Every such line comes from groups fetched after it, so it holds the page's new bytes, and it depends on each page that it holds bytes of, so the next snoop of any of them finds it. A fill that finds its line already cached never writes a valid bit, so a snoop that clears that line while the fill is in flight is never undone.

Rule 1 is why an eviction never picks an entry that the committing line uses. Two ways always leave one to take, and because commits are serial no other unfinished commit can own the victim.

Resets
------

Each clock domain has its own active-low reset, synchronised inside the domain and used as a synchronous reset, because the library's scan flops have no asynchronous reset. A gated register group opens its clock gate while the reset is asserted, so every register sees the reset.

Power-up
~~~~~~~~

At power-up both resets must be asserted together, with both clocks running, and ``rst_n`` must stay low until the APB reset has taken effect, that is for at least three ``apb_clk`` edges with ``apb_rst_n`` low (two for its synchroniser and one for the registers). Until then the APB side's request to the core holds its power-up value, and a core that already ran would take it for a request with an unknown payload, a ``CTRL`` write or a flush for example. After a reset of both domains ``CTRL.ENABLE`` is 1 on both sides.

Core reset alone
~~~~~~~~~~~~~~~~

The top synchronises ``rst_n`` in two flops (``rst_n_sync``) and registers the result twice over: once as the top's own core reset and once, in a copy beside each bank, as that bank's ``rst_n``. The bank registers its ``rst_n`` once more and uses that as its internal reset. Two further registers repeat the bank's internal reset for the top's lookup pipeline (the miss tokens of disabled lookups) and, one edge later, for the output register, so that the top drops exactly the lookups that the banks drop.

While the reset is asserted every pipeline and queue is emptied, every line and page table valid bit and the replacement state are cleared, any fill is abandoned, no response is given and the counters are cleared. Build groups and lookups are ignored. The APB side keeps working. An APB access that needs the core waits until the core is out of reset (see APB reset alone for the handshake), unless the core took it just before the reset (Interface document, "APB access and a reset of either domain").

The core keeps its own copy of ``ENABLE``, and the reset returns that copy to 1. The ``CTRL`` register on the APB side keeps the value last written, so after a write of 0 a read still shows 0 while the core runs with 1. Software must write ``CTRL`` again after a core reset alone.

``snoop_ready`` falls in cycle A+3, the first cycle of the synchronised reset, so no handshake completes at the edge that enters reset. A snoop accepted before the reset and not yet acknowledged is acknowledged in cycle A+3. That is safe because the reset clears every line.

The table counts from cycle A, the first cycle in which ``rst_n`` is low, and from cycle R, the first in which it is high again. Both are sampled at the end of the cycle.

=============================================================  ===========
Event                                                          Cycle
=============================================================  ===========
last lookup that is answered (driven on ``fetch_*``)           A-2
top core reset and bank ``rst_n`` asserted, ``snoop_ready``    A+3
low, ``snoop_ack`` for an open snoop
bank internal reset asserted                                   A+4
``rst_n_sync`` high                                            R+2
top core reset released, bank ``rst_n`` high                   R+3
first lookup accepted, builder waits for a fresh group         R+3
first APB request served in the core domain                    R+3
bank internal reset and top lookup reset released              R+4
first snoop accepted (``snoop_ready`` high)                    R+4
output register reset released                                 R+5
first back-pointer access of a fill after the sweep            R+260
=============================================================  ===========

A lookup driven in cycle A-1 or later, up to cycle R+2, gets no response. Build groups driven in those cycles are ignored, and none of them is counted in ``DROPS``. The first lookup after reset, driven in cycle R+3, is answered in cycle R+10. Lookups miss until lines are committed, and no line can become valid before the back-pointer sweep has ended.

APB reset alone
~~~~~~~~~~~~~~~

The APB side synchronises ``apb_rst_n`` in two flops and uses the result as its reset. The reset clears ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` and drops the request to the core domain, so an access in progress ends without a response. The reset also returns ``CTRL`` to 1. The core domain is not touched. Lookups, fills and snoops go on, and the core keeps the ``ENABLE`` that it last received, so a ``CTRL`` read then shows 1 while the core may still run with 0. A ``CTRL`` write that the reset cuts short can still have reached the core, which then runs with the written value. Software that needs the two to agree writes ``CTRL`` after an APB reset alone.

A flush that had already reached the core domain runs to its end there. The core answers a request only while it is still up, so the flush's acknowledge is not given to the APB side, and a new request waits until the flush is done. The four-phase handshake returns to idle before a new request is raised, so a request that was cut short by the reset can never be answered by a stale acknowledge.

The port takes an access in whichever phase first finds it idle. An access whose setup phase falls in the last cycle of the synchronised reset is taken in its access phase and completes with one wait state.

Register access
---------------

``CTRL`` is a register of the APB domain, and the core keeps its own copy of ``ENABLE``. Reads of ``ID`` and ``CTRL``, reads of ``FLUSH``, writes to ``FLUSH`` with bit 0 clear, writes to the read-only registers and every access to an unmapped offset are answered on the APB side alone, with no wait state. Writes of ``CTRL``, writes to ``FLUSH`` with bit 0 set and reads of the counters cross to the core domain over a four-phase request and acknowledge handshake.

=======================================  ================================================
Access                                   ``apb_pready`` high
=======================================  ================================================
answered on the APB side                 in the access phase, no wait state
crossing to the core                     after 3 wait states, 4 when a synchroniser resolves late
crossing, right after another crossing   2 or 3 wait states more, while the handshake returns to idle
``FLUSH`` write with bit 0 set           as a crossing, once the clear is done
=======================================  ================================================

A counter is read in the core domain at the edge that takes the request and held until the next read, through a core reset as well. A read at the edge that ends cycle T counts every event of cycle T-4 or earlier and none of cycle T or later. The cycle of an event is the response for ``HITS`` and ``MISSES``, the cycle in which the group is driven for ``DROPS``, the acceptance for ``SNOOPS`` and ``REMAPS``, the cycle in which the bank finishes the fill for ``LINES``, and the page table write for ``EVICTS``. A write of ``CTRL`` loads the APB register when the access is taken and the core's ``ENABLE`` at the core edge that takes the request. The first lookup that sees the new value is the one driven in the cycle after that edge, and the first build group that sees it is the one driven in the cycle that ends at that edge.

Note that every access to an unmapped offset, a write as well as a read, ends with ``apb_pslverr`` set.

Clocks, clock gating and scan
-----------------------------

================  ===========  =====================  ====================
Clock             Port         Functional (``func``)  Scan shift (``shift``)
================  ===========  =====================  ====================
core              ``clk``      1.25 ns (800 MHz)      10 ns
APB               ``apb_clk``  10 ns, asynchronous    10 ns
================  ===========  =====================  ====================

``apb_clk`` may stop between APB accesses, and the core domain runs on without it.

The SDC clock names equal the port names. There are no divided clocks. The APB request and its acknowledge pass between the clock domains through two-flop synchronisers (``uoc_sync``). The request's word and value and the read data cross without one, because each is held stable while the handshake that qualifies it is up. The read data load only at the core edge that takes a counter read, and a core reset does not reload them, since the APB side can still load ``apb_prdata`` behind an acknowledge that it caught just before the reset. For the same reason a core reset keeps the core's acknowledge while the request is up, so the core never takes one access twice.

Register groups with an enable (the wide data pipeline registers, the fill buffer and the output registers) are clock-gated through ``uoc_icg``, whose test enable is ``scan_en``, so every gate is open in shift. The functional enable of each gate is the group's enable ORed with the synchronised reset, and for valid bits also with the flush.

Every flop is on a scan chain except the first stage of each synchroniser. The layout flow stitches the chains by location, at most 600 flops each: six in each bank and eight at the top. The RTL ties ``scan_out`` to zero and leaves ``scan_in`` unread. The top connects ``scan_in[6*i+c]`` to chain ``c`` of bank ``i`` and that chain's output to ``scan_out[6*i+c]``, and uses ``scan_in[24+c]`` and ``scan_out[24+c]`` for its own chains.

Floorplan
---------

Top
~~~

The top is 411.6 x 269.2 um (1.53:1). The banks sit at its four corners and a spine 80 um wide runs north to south between them, with an 11.93 um channel between the north and south bank rows. The width is two banks, two core margins of 0.54 um and the spine (411.6 um after rounding to the site grid), and the height follows from the aspect ratio. The bank stack (2 x 124.2 + 12 um) leaves bands of 4.2 um and 4.6 um along the south and north edges. No plain channel is wider than 12 um, and soft blockages keep everything but repeaters out of the channel and the bands.

==========  ============  ===============  =================
Instance    Corner        Orientation      Origin (um)
==========  ============  ===============  =================
u_bank0     north-west    N                (0.54, 140.35)
u_bank1     north-east    FN               (245.81, 140.35)
u_bank2     south-west    N                (0.54, 4.22)
u_bank3     south-east    FN               (245.81, 4.22)
==========  ============  ===============  =================

The west banks are placed as drawn and the east banks mirrored about the vertical axis, so every bank has its pins on the edge that faces the spine. No placement is rotated. The bank origins sit on a 0.192 um grid in y, the common pitch of the M4 and M6 tracks, so every bank pin lands on a track of the top. The south banks keep the north orientation, so their macro rows face the channel.

The spine holds, from north to south:

1. the ``clk`` root, the fetch register and the steering logic,
2. the page table at the channel, with its two macros facing each other across a 10 um gap that holds the compare,
3. the sequencer and the snoop and APB logic beside the channel,
4. the build queue in two rows of four macros between the channel and the south banks' response pins, each row two facing pairs around 15 um channels, with the builder and commit logic around them,
5. the return mux and the output register at the south edge.

The build queue stays north of the south banks' response pins because the response buses cross the spine there on M4 and M6. The two OR levels and the output register have no fence, because fencing them crowded the spine, and the placer keeps them along the response buses.

==========  ======================  ===========  ============================
Edge        Interface               Pins         Place and layers
==========  ======================  ===========  ============================
north       ``fetch_``, ``clk``,    64           spine, M5 and M7, with
            ``rst_n``                            ``clk`` and ``rst_n`` at its middle
south       ``uop_``, ``build_``    1,154        spine, M5 and M7
east        ``snoop_``, ``apb_``    114          channel, M4 and M6
west        ``scan_``               65           channel, M4 and M6
==========  ======================  ===========  ============================

The top routes signals on M2 to M7. Its grid has M1 and M2 rails, M5 straps at a 5.4 um pitch, M6 straps at 21.6 um (four times sparser, to leave M6 to the response buses), M7 straps at 10.8 um that also cross the banks' M6 supply pins, and M8 and M9 straps at 21.6 um. The supply pins are on M9.

Bank
~~~~

A bank is 165.24 x 124.2 um (1.33:1). Every macro has its pins on one edge (84 um on the 256x128, 46.8 um on the 64x256) on M4 and blocks M1 to M4, so M5 and M6 route over it.

The six macros stand unrotated in a row whose tops are flush with the bank's north core edge. From west to east the row holds data macros 0 and 1 facing each other across a 15 um channel, data macros 2 and 3 in the same way, the back-pointer macro facing an 8 um channel, and the tag macro with its pin edge facing east toward the lookup pins. The channels have rows for the hold buffers of the macro inputs. Macros that stand back to back are 0.216 um apart, because M4 obstructions 20 nm apart would break the spacing rule. A macro whose end would half cover an M5 strap moves east by one site, since the strap would otherwise get no via to the macro's M4 supply rails.

The logic takes the 39 um strip below the row, the strip east of the tag macro and the 37 um high space under the shorter tag macro. All signal pins are on the east edge (the spine-facing edge in every placement) on M4 and M6. ``clk`` and ``rst_n`` sit at its north end, the lookup, fill and invalidation pins in its upper half, the scan pins at its middle and the response pins in its lower half. The bank routes signals on M2 to M6. Its grid has M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch, and its supply pins are the M6 straps.

Clock tree
----------

The clock root is the ``clk`` pin at the north edge of the spine, and the trunk runs down the spine to the bank clock pins and the top's registers. Insertion delay through both levels must stay at or below 595 ps, and skew at or below 100 ps, to match the trees of the predictor and the decoders.

=====================================  =============
Part                                   Budget (ps)
=====================================  =============
``clk`` pin to bank clock pins (top)   250
bank clock pin to bank registers       270
total                                  520 of 595
=====================================  =============

The top's own registers are balanced to the bank registers' total. Each macro clock pin gets its own buffer from the nearest cell of the register tree, so macro and flop arrivals stay close and hold repair stays small. The tag macro hangs on the root buffer and is clocked early, which helps hold at its inputs and costs setup on its address path. The first routed bank reads 274 ps at the slow corner (run ``bank_route_signoff``), 4 ps over its share, which the 75 ps left in the total covers.

Power
-----

The static IR-drop limit of 2.5% per rail is shared between the levels, because their drops add. A bank gets 1.0% and the top 1.5%. The drop analysis uses the per-macro estimates of the requirements, and the totals below are estimates because they rest on them.

===========================  ======  ===============  ===============
Macro                        mW      Per bank         Top
===========================  ======  ===============  ===============
256x128                      2.2     5 (11.0 mW)
64x256                       1.6     1 (1.6 mW)
64x64                        0.7                      8 (5.6 mW)
64x28                        0.4                      2 (0.8 mW)
total                                12.6 mW          6.4 mW
===========================  ======  ===============  ===============

The top takes the larger share because the current of all four banks, 50.4 mW of macros alone, flows through its M9, M8 and M7 grid, while a bank's own grid is only about 165 um across.

937.5 MHz speed grade
---------------------

The performance variant of the core runs its clock 1:1 with the LPDDR5X-7500 memory clock, at 937.5 MHz and the same SS corner. The cache is closed for it as a second speed grade beside the 800 MHz product, from the same RTL (release 2.1 beside release 1.2). The constraints give the period as 1,066.6 ps, which is 1/937.5 MHz rounded down.

Both speed grades are built from the same RTL, so every port behaves the same in both, cycle for cycle. No stage is added or removed for the grade, so a lookup is still answered in cycle 7 and a one-page snoop acknowledged in cycle 7. The outlines, the bank placements and orientations, the top's signal pin shapes and the die areas are release 1.x's, so the chip floorplan takes either grade. The grade has its own constraints, because release 1.x's hold the 1.25 ns period, the bank boundary split and the reset and crossing bounds, and its own sign-off configurations, ``uoc_bank_938`` and ``uoc_top_938``. From synthesis on it is a new implementation, not an ECO. The pin placer places the top's pins by the netlist that it connects, and a new top netlist moved 1,360 of the 1,397 signal pins, so the tops of both grades place them from a list written from release 1.0's floorplan (``flow/uoc_top/pins_release_1.txt``), and a check compares the two grades' abstracts. Synthesis, floorplan, scan, clock tree and routing are run again at the new clock, and inside the outlines the logic strips, the macro channels and the bank's pin order may change where a placed report asks for it. Modules, instances, clocks, modes, port prefixes and testbench figures keep their names.

Port budgets at 1,066.6 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

The predictor abuts the north edge and the decoders the south edge. Both close at the same clock, and their budgets are mostly logic, so the fetch, build and micro-op budgets keep their share of the period: 44.8%, 50.0% and 40.0%, as 560, 625 and 500 ps are of 1,250 ps. The fetch budget, for example, becomes 0.448 x 1,066.6 ps = 477.8 ps, which leaves 1,066.6 - 477.8 - 40 = 548.8 ps inside the block. The build budget is 0.500 x 1,066.6 = 533.3 ps and the micro-op budget 0.400 x 1,066.6 = 426.6 ps.

The snoop budget is mostly the wire to the far L2, which does not get shorter with the clock, so it stays 680 ps. Scaled with the period it would leave the L2 only 580 ps for that wire and its logic. The block then has 1,066.6 - 680 - 40 = 346.6 ps from the east pins to the spine's snoop register, and as much from its acknowledge register back to the pins.

The APB clock does not change, so the APB ports keep 4 ns, and scan shift keeps its 10 ns period. The APB domain's chain takes its scan input from a port timed against the core clock, and at 1,066.6 ps the core-to-APB bound of one period left that path 57 ps short, because the port's 500 ps count from the mean clock arrival of about 510 ps. The path carries data only while shifting at 100 MHz, so the grade bounds the scan ports' paths to and from the APB domain by half the shift period. Jitter does not scale with the clock, so the uncertainties stay as they are: 40 ps for core setup, 300 ps for APB setup and 8 ps for hold. The clock tree keeps its limits of 595 ps insertion delay and 100 ps skew through both levels. The table gives the outside budget and the time left inside, as in Port budgets under Sizes and margins, in ps.

=====================  ==========  ===========  ===========  =============  =============
Interface              Direction   1.x outside  1.x inside   Grade outside  Grade inside
=====================  ==========  ===========  ===========  =============  =============
``fetch_``             input       560          650          477.8          548.8
``build_``             input       625          585          533.3          493.3
``uop_``               output      500          710          426.6          600.0
``snoop_``             input       680          530          680            346.6
``snoop_``             output      680          530          680            346.6
``apb_``               both        4,000        5,700        4,000          5,700
=====================  ==========  ===========  ===========  =============  =============

Bank boundary
~~~~~~~~~~~~~

As a first estimate the bank boundary split is scaled with the period (x 0.853), from 0.80 and 0.95 ns to 0.68 and 0.81 ns. The top then keeps 680 ps from its registers to a bank input register and 810 ps from a bank output register through the return mux to its output register, and the bank keeps 346.6 ps behind its input pins and 216.6 ps before its output pins, against 410 and 260 ps in release 1.x. In release 1.1 the bank's worst output path kept +52.4 ps at SS (``u_fill.tag_wdata[200]`` to ``scan_out[3]``, run record "Release 1.1 run"). With the same delays it would keep about 9 ps, and every input path loses 63.4 ps, so the split is set again from the first placed timing of both levels. At the first placement the bank's input paths kept 252.7 ps of their 346.6 ps and its output paths 99.7 ps of their 216.6 ps, while the top's paths into the banks and out of them, timed against the banks' views, kept 643.3 ps and 536.5 ps (run record "937.5 MHz grade: trial placement and first passes"). Neither side needs time from the other, so the split stays at 0.68 and 0.81 ns.

================================  ==================  ==================
Path (ps)                         Release 1.x,        First estimate,
                                  top and bank        top and bank
================================  ==================  ==================
top register to bank register     800 and 410         680 and 346.6
bank register to top register     950 and 260         810 and 216.6
================================  ==================  ==================

Static IR drop
~~~~~~~~~~~~~~

The SRAM power estimates of the requirements are for 800 MHz and scale with the clock, by 937.5 / 800 = 1.172. Scaled alone, release 1.1.1's top drop of 1.21% (``uoc_top_eco``, run record "Release 1.1.1 run") becomes about 1.42%, and the SLVT cells and the upsizing that closure adds can take it to the top's 1.5% of release 1.x. A bank's 0.38% becomes about 0.45%, so a bank stays near 0.5% of its 1.0%. The 2.5% per rail is therefore shared out again for the speed grade, with 0.8% in a bank and 1.7% at the top. The drop is measured at the first placement, and the top's supply straps may change inside the outline if it needs them.

===========  ==========  ===========  ===============  ===============
Macro        800 MHz     937.5 MHz    Per bank         Top
===========  ==========  ===========  ===============  ===============
256x128      2.2 mW      2.58 mW      5 (12.90 mW)
64x256       1.6 mW      1.88 mW      1 (1.88 mW)
64x64        0.7 mW      0.82 mW                       8 (6.56 mW)
64x28        0.4 mW      0.47 mW                       2 (0.94 mW)
total                                 14.78 mW         7.50 mW
===========  ==========  ===========  ===============  ===============

The four banks draw 59.12 mW of macro power through the top's grid, against 50.4 mW at 800 MHz. As in Power, these figures rest on the per-macro estimates and are estimates.

Threshold voltages
~~~~~~~~~~~~~~~~~~

The 800 MHz grade uses RVT and LVT cells only. The approved list also allows SLVT cells, but only combinational ones, so flops, latches and clock gates stay RVT or LVT. The speed grade's means of closure come in order of cost: SLVT on the critical paths, then sizing and buffering, then the floorplan inside the same outlines, and last the bank boundary split. SLVT cells must be at most 35% of the instances at each level and over the whole design, with the four banks counted. An SLVT cell leaks about a hundred times as much as its RVT twin, and the top's drop has little room, so SLVT is used only where a path needs it. The run records give the Vt mix, the leakage and the power. SLVT cells sit on their own implant, so the grade's fill step also has SLVT filler and decap cells for the rows beside them.

Spare cells
~~~~~~~~~~~

The 937.5 MHz grade is the first layout that a later metal-only ECO will start from, so both its levels carry spare cells. We size the pool from the one change that this block has needed so far. Release 1.1 added 202 cells beside the bank's compare-stage registers, about 80 gates and 124 inverters on register outputs (the scan flops have only an inverting output), and its logic was equality compares (release note "Release 1.1"). A pool for a change of that kind needs many inverters, XNOR and XOR gates, and enough cells close to the control logic.

- The pool is about 3% of each level's logic cells: 575 spares in 23 clusters in a bank and 850 in 34 clusters at the top. It is sized at global placement from the cells placed then and the growth that repair, buffering and the clock tree add later (a quarter more in a bank, half as many again at the top).
- The cells stand in clusters spread over the standard-cell area, denser beside the control logic: the compare stage and the fill in a bank (11 of its 23 clusters), the builder and the sequencer at the top (11 of 34). The APB registers stand apart on the east channel and get two clusters of their own.
- About half of the pool is inverters. The rest are buffers, NAND2, NOR2, XNOR2, XOR2, AOI21, OAI21 and AO22, all from the approved list. AO22 stands in for a 2:1 mux, which the kit does not have.
- Gate inputs are tied and outputs left open.
- Each cluster holds one scan flop, clocked from the tree and stitched into a chain with its D input tied. A later ECO that uses it then adds no sink to the tree and leaves full scan as it is, while a tied clock would leave an unclocked register. Every chain stays within 600 flops with the spare flops in it.

The spares are placed after global placement, before the chains are stitched. They are counted in each level's cell and Vt figures, and the hand-off set lists every spare with its master and place (Integration notes, "937.5 MHz speed grade").

Sizes and margins
-----------------

Macros
~~~~~~

=====================  =============  ======  ======  ==============  ===========
Macro                  Size (um)      Bank    Top     Area each       Area (um2)
=====================  =============  ======  ======  ==============  ===========
fakeram_256x128        16.72 x 84.0   5               1,404.5         4 x 7,022
fakeram7_64x256        33.25 x 46.8   1               1,556.1         4 x 1,556
fakeregfile_64x64      8.36 x 28.0            8       234.1           1,873
fakeram7_64x28         14.63 x 6.0            2       87.8            176
=====================  =============  ======  ======  ==============  ===========

That is 6 macros of 8,578 um2 in each bank and 10 of 2,049 um2 at the top, 34 in all.

The bank outline was set from its first synthesis (12,019 cells before placement, about 2,500 um2). A bank of 165.24 x 124.2 um is 20,523 um2, so at 54% it holds 11,082 um2, which leaves 2,504 um2 for cells after the macros' 8,578 um2. The first routed bank came out at 11,096 um2 of cells and macros (run ``bank_route``) with 17,211 placed cells (run ``bank_route_signoff``), hold buffers and clock tree included.

The macro row is 116.9 um of macros, two 15 um channels, one 8 um channel and two 0.216 um gaps, 155.3 um in all, which leaves about 9 um of the 164.2 um core width east of the tag macro. The strip below the row is 124.2 - 0.54 - 84 = 39.7 um high (39.1 um after the row is snapped to the track grid).

Hold buffers
~~~~~~~~~~~~

The approved list has no delay cells, and every macro input needs 50 ps of hold at every corner. The figure of two to five buffers for each input is an estimate, checked by the first hold repair.

=====================  ==============  ===============  ==========================
Macro                  Timed inputs    Count at level   Inputs per level
=====================  ==============  ===============  ==========================
fakeram_256x128        138             5 in a bank      690
fakeram7_64x256        264             1 in a bank      264
fakeregfile_64x64      78              8 at the top     624
fakeram7_64x28         36              2 at the top     72
=====================  ==============  ===============  ==========================

A bank has 954 inputs to hold, so 1,900 to 4,800 buffers, and the top 696, so 1,400 to 3,500. The bank's clock tree stage needed 1,173 hold buffers once each macro clock pin was driven by its own buffer from the nearest tree cell (run ``bank_macro_hung``), against 2,454 with the macros as plain sinks of the tree (run ``bank_macro_sinks``). The wrapper ties the build queue's write mask to ones, so its 64 mask pins need tie cells only. The cell estimates of 21,000 a bank and 15,000 at the top must hold these buffers.

Spine wires
~~~~~~~~~~~

The busiest cut of the spine is just north of the output register. It carries the north pair's merged response bus (775 wires), the build port on its way to the builder (379) and, at most, the south pair's merged bus (775), so 1,929 wires. Across the 80 um spine the vertical layers give 2,222 tracks on M3, 1,666 on M5 and 1,250 on M7. With a quarter of them taken by power, vias and cell pins, about 3,850 are usable, and the cut uses about half of them. At the top's first placement (run ``uoc_top_place``) the global route had no overflow, with 12 gcell edges above the adjusted capacity and M6, the busiest layer, at 33%.

The south edge holds 1,154 pins (775 of ``uop_`` and 379 of ``build_``). On every second track of M5 and M7 the 80 um edge offers 1,458 pin sites.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so the insertion delay does not enter them. The time left inside is the period less the outside delay and the 40 ps setup uncertainty, before the register's own setup.

=====================  ==========  ===========  ==================
Interface              Direction   Outside      Left inside (ps)
=====================  ==========  ===========  ==================
``fetch_``             input       560 ps       650
``build_``             input       625 ps       585
``uop_``               output      500 ps       710
``snoop_``             input       680 ps       530
``snoop_``             output      680 ps       530
``apb_``               both        4 ns         5,700
=====================  ==========  ===========  ==================

The bank's boundary splits the core cycle between the levels. Its inputs are budgeted at 0.80 ns and its outputs at 0.95 ns.

================================  =====================================  =====================================
Path                              Top                                    Bank
================================  =====================================  =====================================
top register to bank register     0.80 ns (clock to output, steering,    0.41 ns (pin to input register,
                                  broadcast wire)                        with setup)
bank register to top register     0.95 ns (wire, two OR levels,          0.26 ns (output register to pin)
                                  setup)
================================  =====================================  =====================================

Every bank input goes straight to a register and every output comes straight from one, so the bank's share is a buffer and a short wire. The top's share covers the longest wires of the design. The north banks' response pins are about 135 um to 195 um north of the output register.

Tag compare to data address
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements ask for tag compare to data-array address in one cycle. The path starts at the tag macro's clock pin and ends at the address pins of the four data macros.

=======================================  ===========
Item                                     ps at SS
=======================================  ===========
period                                   1,250
tag macro read, 218 ps derated by 10%    240
data macro address setup, derated        55
setup uncertainty                        40
left for logic and wire                  915
=======================================  ===========

The logic compares 51 bits of tag and context for each way, with the direction bits that the entry's branch count asks for and the valid bit, encodes the hit way in two bits and selects between the lookup's and the fill's address. A buffer tree then takes the two way bits and the chip enable (a read happens only on a hit) to the four data macros across the row. Each match is a tree of two-input terms, since the list has no AO or OA gates with a three-input group. The estimate is about 650 ps at the slow corner, which leaves about 265 ps, and the tag macro is clocked early by its place on the root buffer, which adds to that. These figures rest on the typical-only SRAM view and are estimates. The first routed bank meets setup with a worst slack of +37.5 ps at sign-off (run ``bank_route_signoff``).
