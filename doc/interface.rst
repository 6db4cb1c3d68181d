Interface
=========

Kangasala-UOC is seen through five interfaces: the lookup request from the branch predictor, the micro-op group that answers it, the decoder build port that fills the cache, the snoop port from the L2 and an APB register port. This page gives what is seen at each of them. Sizes use ``SLOTS``, the number of micro-ops in a line (8 in this design, set in ``uoc_pkg``).

Formats
-------

Addresses are 48-bit virtual byte addresses. Instructions are halfword aligned, so every address port carries bits 47 to 1. A page number is 28 bits (40-bit physical addresses, 4 KB pages).

A lookup address is split as follows.

============  ==========================================
Bits          Use
============  ==========================================
47:14         tag, high part
13:8          set within the bank
7:6           bank
5:1           tag, low part (entry point within a 64-byte block)
============  ==========================================

Stored micro-op (64 bits). The decoder delivers micro-ops in this format, and a line holds them the same way. On the build port the offset counts from the group's address; in a stored line it counts from the start of the micro-op's run (the line start, or the target of a taken branch).

=======  ======  ==============================================================
Bits     Name    Meaning
=======  ======  ==============================================================
63:32    op      decoded operation, carried unchanged
31       br      direct branch: ``disp`` is its displacement
30       tk      predicted taken: the next micro-op of the line is at the target
29:23    off     halfword offset of the micro-op's PC
22:0     disp    signed halfword displacement of a branch, else an immediate
=======  ======  ==============================================================

Expanded micro-op (96 bits), slot ``k`` of ``uop_data`` at bits ``96*k+95`` to ``96*k``.

=======  ======  ==============================================================
Bits     Name    Meaning
=======  ======  ==============================================================
95:64    op      ``op`` of the stored micro-op
63:32    pc      bits 32:1 of the micro-op's PC
31:0     target  for a branch, bits 32:1 of its target; otherwise ``disp`` sign-extended
=======  ======  ==============================================================

A line never leaves the 8 GB region of its start address, so bits 47:33 of every PC and target equal those of the lookup address. The PC of the micro-op in slot ``k`` is ``run_start + 2*off``. Run 0 starts at the lookup address. Run ``r+1`` starts at the target of the ``r``-th micro-op with ``tk`` set, which is ``pc + 2*disp`` of that branch. A line holds at most two branches, so at most three runs. Slots at and above ``uop_count`` are zero.

Tag entry (64 bits, one for each way, four to a row of the tag macro).

=======  =======  ==============================================================
Bits     Name     Meaning
=======  =======  ==============================================================
63:25    tag      lookup address bits 47:14 and 5:1
24:13    ctx      context ID
12:11    dirs     taken bits of the line's first and second branch (bit 11 first)
10:9     nbr      number of branches in the line (0 to 2)
8:5      count    micro-ops in the line (1 to SLOTS)
4:0      unused   zero
=======  =======  ==============================================================

A lookup hits a way whose valid bit is set, whose tag and context equal the lookup's, and whose first ``nbr`` direction bits equal ``fetch_dirs`` (bit 0 is the first branch).

Ports of ``uoc_top``
--------------------

Every port is synchronous to ``clk`` except the APB port, which is synchronous to ``apb_clk``, and the scan ports.

=================  ======  =========  =======================================================
Port               Dir     Width      Meaning
=================  ======  =========  =======================================================
clk                in      1          core clock, 800 MHz
rst_n              in      1          core reset, active low, synchronised inside
fetch_valid        in      1          a lookup in this cycle
fetch_addr         in      47         lookup address, bits 47:1
fetch_ctx          in      12         context ID
fetch_dirs         in      2          predicted directions of the next two branches (bit 0 first)
uop_valid          out     1          the response to one lookup. When it is low, ``uop_hit``, ``uop_count``, ``uop_busy`` and ``uop_data`` are zero
uop_hit            out     1          the response is a hit
uop_count          out     4          micro-ops in the response (0 on a miss)
uop_busy           out     1          the miss is a fill's slot miss or a miss of the line that a fill is writing (see Misses and uop_busy)
uop_data           out     SLOTS*96   expanded micro-ops, slot 0 in the low bits
build_valid        in      1          a group of micro-ops from the decoders
build_start        in      1          the group starts a new line (a lookup entry point)
build_last         in      1          the group ends its line
build_count        in      3          micro-ops in the group (1 to 4)
build_uops         in      256        stored micro-ops, micro-op 0 in the low bits
build_addr         in      47         address of the group, bits 47:1
build_ctx          in      12         context ID
build_ppn          in      28         physical page number of the group's first byte
build_two_pages    in      1          the group's bytes lie in two 4 KB pages
build_second_ppn   in      28         physical page number of the other page, read when build_two_pages is set
build_fresh        in      1          every byte of the group was fetched after the latest snoop_ack, completed FLUSH write and core reset
snoop_valid        in      1          snoop or remap request
snoop_kind         in      2          0 one-page snoop, 1 one-page remap, 2 and 3 2 MB remap
snoop_ppn          in      28         page number (bits 8:0 ignored for a 2 MB remap)
snoop_ready        out     1          the request is accepted when valid and ready are high
snoop_ack          out     1          one-cycle acknowledge, one for each accepted request
apb_clk            in      1          APB clock, 100 MHz, asynchronous to clk
apb_rst_n          in      1          APB reset, active low, synchronised inside
apb_psel           in      1          APB select
apb_penable        in      1          APB enable
apb_pwrite         in      1          APB write
apb_paddr          in      10         APB word address, bits 11:2
apb_pwdata         in      32         APB write data
apb_prdata         out     32         APB read data
apb_pready         out     1          APB ready
apb_pslverr        out     1          APB error
scan_en            in      1          scan shift enable
scan_in            in      32         scan chain inputs
scan_out           out     32         scan chain outputs
=================  ======  =========  =======================================================

Lookup and build rules
~~~~~~~~~~~~~~~~~~~~~~

``fetch_dirs`` gives the predicted directions of the first and second direct branch at or after the lookup address, taken or not. A line ends before its third direct branch, so a line never holds a branch whose direction the lookup does not bring, and a lookup compares only the first ``nbr`` direction bits of each way. For example, a line from X that holds two not-taken branches and ends before a third is hit by a lookup of X with ``fetch_dirs`` 00 whatever the predictor expects for the third branch, and missed with 01 or 10. A line with one branch ignores bit 1.

The decoders must keep these rules on the build port.

- Groups are delivered in the order in which their bytes were fetched.
- A group that does not continue the previous group's path (after a redirect, for example) has ``build_start`` set. The cache cannot check this, because a micro-op carries no instruction length.
- Every micro-op carries the PC of its own instruction, and the micro-ops of one instruction follow each other, across groups if need be. The cache takes two micro-ops in a row with one PC, the first of them not a taken branch, for one instruction, and never begins or ends a line between them. ``build_last`` is set only on a group that ends with the last micro-op of an instruction.
- A group's bytes lie in at most two 4 KB pages. ``build_ppn`` is the page of its first byte, and ``build_two_pages`` with ``build_second_ppn`` names the other page whenever any byte of the group lies there, including an instruction that spans the boundary and micro-ops after a taken branch into another page.
- ``build_fresh`` is set only on a group whose bytes were all fetched after the latest ``snoop_ack``, the latest completed ``FLUSH`` write and the end of the latest core reset. After each of these events it must be set on the first group with ``build_start`` that meets this, because the cache builds nothing until such a group arrives.
- A path whose miss came with ``uop_busy`` set is decoded for the core as usual but not sent for building, because its line may already be cached.

Ports of ``uoc_bank``
---------------------

Every input goes straight to a register and every output comes straight from one.

=================  ======  =========  =======================================================
Port               Dir     Width      Meaning
=================  ======  =========  =======================================================
clk                in      1          core clock
rst_n              in      1          synchronous reset from the top, active low
scan_en            in      1          scan shift enable
scan_in            in      6          scan chain inputs
scan_out           out     6          scan chain outputs
lookup_valid       in      1          a lookup for this bank
lookup_addr        in      47         lookup address, bits 47:1
lookup_ctx         in      12         context ID
lookup_dirs        in      2          predicted directions
resp_valid         out     1          response to a lookup of this bank
resp_hit           out     1          hit
resp_count         out     4          micro-ops in the response
resp_busy          out     1          the lookup missed because a fill's tag slot took its tag read
resp_data          out     SLOTS*96   expanded micro-ops; all response outputs are zero when not answering
fill_valid         in      1          fill beat
fill_beat          in      1          0 for slots 0 to 3, 1 for slots 4 to 7
fill_data          in      256        four stored micro-ops
fill_set           in      6          set of the line (with beat 0)
fill_entry         in      64         tag entry of the line (with beat 0)
fill_page0         in      7          page table entry of the line's first page (with beat 0)
fill_page1         in      7          page table entry of the second page (with beat 0)
fill_two_pages     in      1          the line spans two pages (with beat 0)
fill_new0          in      1          entry ``fill_page0`` was just allocated: its back-pointer row is written afresh
fill_new1          in      1          the same for ``fill_page1``
fill_drop          in      1          drop a buffered fill whose valid bit is not yet set
fill_done          out     1          one-cycle pulse when a fill has set its valid bit or been dropped
inval_valid        in      1          invalidate every line whose back-pointer bit is set in entry ``inval_entry``
inval_entry        in      7          page table entry
inval_all          in      1          clear every valid bit (flush and core reset)
=================  ======  =========  =======================================================

APB registers
-------------

================  ======  ======  ==================================================================
Offset            Name    Access  Meaning
================  ======  ======  ==================================================================
0x000             ID      RO      0x554F4301
0x004             CTRL    RW      bit 0 ENABLE (reset 1), bits 31:1 read as zero. With ENABLE clear every lookup misses and build groups are dropped
0x008             FLUSH   WO      a write with bit 0 set clears every line and page table entry, and completes when the clear is done. A write with bit 0 clear does nothing. Reads return zero
0x010             HITS    RO      lookups answered as hits
0x014             MISSES  RO      lookups answered as misses
0x018             LINES   RO      commits that ended with their line valid, written by the bank or found already cached. A commit that a drop window abandons is not counted, even when its line was already cached
0x01C             DROPS   RO      build groups driven outside a core reset that the builder did not take, for any reason
0x020             SNOOPS  RO      one-page snoops and remaps accepted
0x024             REMAPS  RO      2 MB remaps accepted
0x028             EVICTS  RO      page table entries evicted by commits
================  ======  ======  ==================================================================

Counters are 32 bits, wrap, and are cleared by the core reset. Writes to read-only registers are ignored without an error. A read of any other offset returns zero and a write to one is ignored, and both end with ``apb_pslverr`` set.

``CTRL`` is a register of the APB domain and is read without wait states. A write also crosses to the core, which keeps its own copy of ``ENABLE``. Each reset returns only its own domain's copy to 1, so after a reset of one domain alone a ``CTRL`` read can differ from the value that the core runs with until ``CTRL`` is written again (see the specification's section on resets).

Where requests meet
-------------------

This section gives the outcome wherever two requests can meet on one address or resource, as seen at the ports. Cycle numbers count from the cycle in which the first request is driven (a lookup) or accepted (a snoop), as in the pipeline tables of the specification.

Lookup and fill on one bank and set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup sees the set either as it was before the fill or as it is after it, or it misses. It never returns the old line's data for the new line's tag, or a mix of the two, and it never hits two ways.

The fill treats a valid way as the same line when its tag and context equal the new line's and the directions of the two lines agree on every branch that both hold. It clears every such way when it picks the victim and writes the new line into the lowest of them, and otherwise it replaces the pseudo-LRU way. Two lines at one entry point that part at a common branch stay side by side. For example, lines with one branch taken and one branch not taken can both be held, and a later line with no branch at that entry point replaces both.

A lookup whose tag read comes before the fill's first tag slot can hit the old line. A lookup whose tag read falls in one of the fill's two tag slots is answered as a miss. From the victim choice to the setting of the valid bit every way that the fill cleared misses, while the other ways answer as usual. From the cycle after the valid bit is set the new line can hit.

A fill waits at most 16 cycles for each tag slot, so under a lookup to its bank in every cycle it still completes, and at most two lookups lose their tag read to it, both answered as misses with ``uop_busy`` set. Lookups of the fill's own line that miss before its valid bit is set have ``uop_busy`` set too, and misses on the other ways that it cleared have it clear.

Misses and uop_busy
~~~~~~~~~~~~~~~~~~~

``uop_busy`` is high in a response exactly when its lookup missed in one of two ways. It is low on every hit and on every other miss.

- A slot miss: a fill's tag slot took the lookup's tag read. A fill takes a slot from a lookup only when the bank has had a lookup in each of the 16 cycles before it, so the lookup is at least the 17th of an unbroken run of lookups to its bank (address bits 7:6). A fill that writes its line can take two slots, 18 cycles apart when both are forced, and a fill that finds its line already cached takes one.
- A fill-line miss: a fill in the lookup's bank has cleared its victim way and not yet set its line's valid bit, and the fill's line would hit the lookup once valid (same set, tag entry address and context, and the direction bits that the fill's line holds branches for). It runs from the lookup after the fill's first slot to the last lookup before the new line can hit, and ends early if the fill is dropped.

=================================================  ==========  ==================================================================
Miss                                               uop_busy    Cost to the decoders
=================================================  ==========  ==================================================================
tag read taken by a fill's first or second slot    1           The path is decoded for the core and not sent for building. If
                                                               the line was cached, nothing is lost. If it was not, the next
                                                               lookup of the path misses again with ``uop_busy`` low, and the
                                                               path is built then, one miss later.
the line that a fill is writing, before its valid  1           The path is decoded for the core and not sent for building. The
bit is set                                                     line is valid a few cycles later. If a snoop or flush drops the
                                                               fill, the next lookup misses with ``uop_busy`` low and the path
                                                               is built then.
no valid way holds the line (never built,          0           The path is sent for building, as for any miss.
replaced earlier, or invalidated by a snoop,
remap, flush or reset)
another way that a fill has cleared: the           0           The path is sent for building again, a plain rebuild, since its
pseudo-LRU victim, or a replaced line at the                   line is gone.
same entry point whose directions part from
the fill's line
``CTRL.ENABLE`` clear                              0           None. The builder drops every group while ``ENABLE`` is clear.
=================================================  ==========  ==================================================================

For example, take a lookup of entry point E in every cycle and a fill of a longer line at E whose first slot is free and whose second is forced. The lookups whose tag read precedes the first slot hit the old line. Every lookup from the one after the first slot to the one after the second slot misses with ``uop_busy`` set: 17 fill-line misses, then the slot miss of the second slot, then one more fill-line miss. Every later lookup hits the new line. A lookup of a path B at E whose directions part from the new line's keeps hitting B if B was left valid, and misses with ``uop_busy`` low if B's way was the pseudo-LRU victim.

Release 1.0 answered the 18 fill-line misses of this example with ``uop_busy`` low, so the decoders sent the path for building again for each of them. Every copy then ended as a kept line, at the cost of a queue line, one serial commit of at least 14 cycles and one tag slot.

Snoop and commit
~~~~~~~~~~~~~~~~

A snoop never waits for a commit. A commit that has set its valid bit by the end of cycle 1 after the snoop's acceptance is a valid line when the banks read the back-pointer rows, so the snoop clears it if it depends on the page. A commit that had not set its valid bit by then is dropped. Its ``fill_done`` still pulses, but its valid bit is never set and ``LINES`` does not count it. Every line in the builder and the queue is dropped as well, and so is every build group driven from the cycle of acceptance up to and including the cycle of ``snoop_ack``, and, once a group has been dropped, every later group up to the next one with ``build_start`` (all counted in ``DROPS``). A lookup driven in the cycle of ``snoop_ack`` or later never hits a line that depends on the snooped page.

Flush and commit
~~~~~~~~~~~~~~~~

The flush applies the same drop rule from the cycle in which it reaches the core domain until the clear is done. A commit in progress is dropped, or cleared if it has set its valid bit. The builder goes on dropping every build group until the core sees the write's request fall, from the second or third core edge after the ``apb_clk`` edge at which the write completes (see the specification's section Flush). After the ``FLUSH`` write completes, every lookup misses until new lines are committed.

Eviction and snoop
~~~~~~~~~~~~~~~~~~

The order is free, and an eviction never holds ``snoop_ready`` low. A snoop accepted before the cycle in which a commit would write its page table entry stops the commit, so no eviction happens. A snoop accepted in that cycle or later runs beside the eviction, and its own entry reaches the banks at least two cycles after the evicted one. A snoop of the evicted page that is accepted after the write finds no entry and is acknowledged in cycle 7, after the eviction has cleared the page's lines.

2 MB remap and one-page snoop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests are accepted one at a time. A one-page snoop behind a 2 MB remap waits with ``snoop_valid`` high while ``snoop_ready`` is low, for at most 260 cycles, and is then acknowledged 7 cycles after its own acceptance. A remap behind a one-page snoop waits at most 6 cycles.

Snoop and flush
~~~~~~~~~~~~~~~

The order is free. A snoop that is open when a flush request reaches the core is finished and acknowledged first, and the flush follows. A snoop that arrives while the flush request is up waits with ``snoop_ready`` low until the flush is done. Every line is invalid once both are done.

APB access and a reset of either domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB reset acts through its two-flop synchroniser, so an access can still complete at the first three ``apb_clk`` edges with ``apb_rst_n`` low. From then on an access in progress ends without a response, and ``apb_pready`` stays low until the synchronised reset is released. An access that starts in the first cycle after ``apb_rst_n`` is high is held with ``apb_pready`` low until the synchronised APB reset is released and then completes normally.

A core reset does not end an APB access. An access that crosses to the core domain (a write of ``CTRL``, a write of ``FLUSH`` with bit 0 set or a counter read) waits with ``apb_pready`` low until the core is out of reset and then completes. A counter read then returns the count since the reset, a ``CTRL`` write sets the core's ``ENABLE`` and a ``FLUSH`` write runs its clear on the already empty cache. Every other access, a ``CTRL`` read included, is answered on the APB side as usual.

An access that the core took before the reset keeps its acknowledge through the reset for as long as the APB side holds the request, so the core never takes it a second time. It completes during the reset or after it. A counter read then returns the count at the take, because the read data hold through a core reset, a ``CTRL`` write leaves the core with the ``ENABLE`` of 1 that the reset gave it, and a ``FLUSH`` write whose clear was done completes without another. An access that the core had not yet acknowledged when the reset came, a ``FLUSH`` write whose clear was still running among them, is taken again from R+3 and then completes as above, so such a ``FLUSH`` write runs its clear once more on the empty cache.

A core reset alone returns the core's ``ENABLE`` to 1 and leaves the ``CTRL`` register with the value last written. An APB reset alone returns ``CTRL`` to 1 and leaves the core's ``ENABLE`` as last written. In both cases software writes ``CTRL`` again to bring the two together.

Two lookups in consecutive cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both are accepted and answered in order, in consecutive cycles, seven cycles after each was driven. This holds for one bank, one set and even one address, and the second lookup can hit a line that the first one missed only if a fill set its valid bit in between.

Build group while the queue is full
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The group is dropped and counted in ``DROPS``, and the line in progress is dropped with it, so a line with a gap is never built. Every later group is dropped and counted too until a group with ``build_start`` set is taken, which starts the next line at its own address. The same holds after a group dropped for any other reason, except that a line which is complete without the group is still closed when one queue place is free and no drop window or core reset is in progress: a line that the group before filled exactly, or one that loses its last instruction because the group continues that instruction (see the specification's Line build). Lookups and snoops are not affected.

Build group in the cycle after a long split
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group that is split (see the specification's Line build) with a rest longer than the ``n`` micro-ops that its line held before it writes the rest's micro-op for slot ``n`` one cycle late, because the group's own first micro-op takes that queue macro. The group driven in the next cycle is dropped and counted in ``DROPS`` when its writes would meet that one:

- it starts a line and has more than ``n`` micro-ops,
- it is split and its own rest has more than ``n`` micro-ops, or
- ``n`` is 1, the rest holds three micro-ops, and the group continues the rest's line with four micro-ops and ``build_last``, which leaves no metadata pair free.

Any other group in that cycle is handled as usual, and the late micro-op is written whatever happens to it. For example, after a line of two not-taken branches at 0x1040 and a group at 0x1044 whose second micro-op is the third branch, a group driven in the next cycle that starts a line may hold at most two micro-ops.

Build group after a snoop's acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the drop window of a snoop, remap or flush (for a flush, once the core sees the write's request fall), and after a core reset, every group is dropped and counted in ``DROPS`` until one arrives with ``build_start`` and ``build_fresh`` set. That group ends the wait on its arrival and is handled as usual, so it can still be dropped for another reason, a full queue for example. So a group that was decoded from a page's old bytes and reaches the port after ``snoop_ack`` is never built, even if it carries ``build_start``.

Fill of a line that is already cached
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a fill finds a valid way with exactly its own tag entry, it leaves that way valid and ends after its first tag slot. At most one lookup to the bank is answered as a miss because of it, with ``uop_busy`` set, and every other lookup of the line hits throughout. The commit counts in ``LINES``. If a snoop clears the line while the fill is in flight, the line stays invalid.

Lookup and reset
~~~~~~~~~~~~~~~~

A lookup driven while the core logic is in reset gets no response. The first lookup that is answered is given in the specification's section on resets.
