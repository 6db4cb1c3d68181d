Line builder and APB crossing repairs
=====================================

Releases 1.1.1 and 2.0 share five faults of the line builder, the flush
handshake and the core side of the APB crossing (Design review, "Line
builder and APB crossing", rows 31 to 35). The RTL was mended once for both
speed grades, and both grades were then laid out again from synthesis. This
record gives the bench runs before and after the repairs, two further faults
that the new tests and a reading of the crossing found in the first repairs,
and the trial layouts that led to the release run.

Directed runs before and after
------------------------------

Each fault has a directed run of the bench. The runs below are the
simulator's (``+test=NAME``, seed 1) with the bench and model of commit
4b89ba5, on the RTL of commit 4b8a8d0 (release 1.1's, as releases 1.1.1 and
2.0 were built from it) and on the RTL of commit 4b89ba5.

====================  =====  ================================================================  =======
Run                   Fault  RTL of 4b8a8d0                                                    4b89ba5
====================  =====  ================================================================  =======
``split_rest``        1      FAIL, ``LINES reads 0, expected 16`` (107 errors)                 PASS
``flush_wait``        2      FAIL, ``DROPS after a flush with a group fetched before it        PASS
                             reads 0, expected 1`` (101 errors)
``instruction_edge``  3      FAIL, ``LINES reads 17, expected 16`` (83 errors)                 PASS
``region_edge``       4      FAIL, ``LINES reads 10, expected 7`` (78 errors)                  PASS
``reset_read``        5      FAIL, ``MISSES read completed in cycle 145 during the core        PASS
                             reset with 0, the count at its take lies in 23..24`` (17 errors)
====================  =====  ================================================================  =======

The reference model predicts the repaired rules, so the existing runs judge
them too. On the RTL of commit af8f25e, where all five first repairs stood,
every run of the bench's list passed with seed 1, and ``random`` also with
seeds 2 to 4. Those random runs met 151 to 165 splits whose rest was longer
than the line before them, 19 to 33 groups in the cycle after one, and 16 to
21 lines closed without their last instruction.

The flush wait ended one APB cycle early
----------------------------------------

The first repair of fault 2 kept the builder dropping groups until the core
saw the ``FLUSH`` write's request fall. ``flush_wait`` still failed in its
last round on the RTL of commit af8f25e::

    NOTE flush wait round 5: X in cycle 2252, group in cycle 2280, write completed in cycle 2281
    ERROR cycle 2445: DROPS after a flush with a group fetched before it reads 7 (00000007), expected 9
    ERROR cycle 2453: lookup of cycle 2446: hit of 000000665240 ctx 4f2, whose line must be gone

The APB side lowered the request at the ``apb_clk`` edge that raised
``apb_pready``, but the transfer completes only at the next edge, where the
master samples ``apb_pready``. A group fetched before the write and marked
fresh in the cycles between was legal, and was built. The APB side now keeps
the request up until the completing edge (commit 61dcde3), and the bench
releases the flush's hold two core edges after ``apb_pready`` falls. All six
rounds then passed. Every crossing access now holds the request, and the
core's acknowledge, one ``apb_clk`` cycle longer. ``apb_pready`` keeps its
timing, and a crossing access that follows another at once waits two or
three more states instead of one or two.

An acknowledge lost in a short core reset
-----------------------------------------

The first repair of fault 5 stopped the core reset from reloading the read
data, but the reset still cleared the core's acknowledge. A simulation of the
two crossing modules alone, with a core reset of 13 to 15 cycles starting 6
to 8 cycles after the acknowledge, showed the core taking the read again from
R+3 and reloading the read data 25 ps after the ``apb_clk`` edge that loads
``apb_prdata`` behind the acknowledge that the APB side had already seen. The
core now keeps its acknowledge, and a flush's wait, through a core reset
while the request is up (commit 17cb21f), so it answers each request once.
``reset_read`` bounds the count at the take by the last lookup before an
early reset, and gives 26 reads completed with the count at their take and 2
taken after the reset. No bench run places a reset as short as the one in
that simulation.

Layouts
-------

The first layouts of the repaired RTL (commit 638eb7d, four threads) closed
at both levels of both grades. On eight threads, the flow's pinned count,
the 937.5 MHz top (RTL of commit 17cb21f) ended its ECO stage at +5.8 ps, and
flat timing through both levels gave -13.78 ps at SS on one path::

    Startpoint: build_uops[23] (input port clocked by clk)
    Endpoint: u_line_ctl.u_builder.group_far[3]$_DFF_P_
      25.35 1174.56 v u_line_ctl.u_builder._5636_/Y (MAJx2_ASAP7_75t_SL)
      24.95 1199.51 v u_line_ctl.u_builder._5641_/Y (MAJx2_ASAP7_75t_SL)
      26.24 1225.75 v u_line_ctl.u_builder._5645_/Y (MAJx2_ASAP7_75t_SL)
      25.72 1251.47 v u_line_ctl.u_builder._5649_/Y (MAJx2_ASAP7_75t_SL)
      27.25 1278.72 v remap15987/Y (MAJx2_ASAP7_75t_SL)
      27.62 1306.33 v remap15988/Y (MAJx2_ASAP7_75t_SL)
      26.55 1332.88 ^ u_line_ctl.u_builder._5658_/CON (FAx1_ASAP7_75t_SL)
    flat_timing:   setup slack   -13.78 ps

The run-distance compare at the build port, a ten-bit subtraction of three
operands, had been mapped as a ripple of majority gates, and the ECO stage
could not size it further, since its cells were SLVT already. Flat timing
counts the port budgets from a register about 20 ps later than the top alone
does, which the top's 20 ps setup target allows for and this path did not
reach. The compare and the targets' region carries now sum their operands in
carry-save form and take the carries from a prefix tree (commit 4b89ba5). A
sequential equivalence check proved the builder equal to the one before, and
a variant that drops bit 7 from the compare failed it.

==========================================  ============  ============  ============  ============
ECO stage, setup / hold at SS / FF (ps)     800 bank      800 top       938 bank      938 top
==========================================  ============  ============  ============  ============
commit 638eb7d, four threads                +37.8 / 10.0  +14.5 / 10.7  +10.3 / 10.1  +12.7 / 10.3
commits 61dcde3 (800) and 17cb21f (938)     +37.8 / 10.0  +30.2 / 10.7  +10.3 / 10.1  +5.8 / 10.1
commit 4b89ba5                              +37.8 / 10.0  +21.0 / 10.0  +10.3 / 10.1  +34.9 / 10.0
flat setup at SS, commit 4b89ba5            --            +7.03         --            +17.80
flat hold at FF, commit 4b89ba5             --            +10.02        --            +10.07
==========================================  ============  ============  ============  ============

The banks' RTL did not change, and each bank gave the same figures on four and on eight threads.
The ECO stage's setup figure of the 937.5 MHz bank (+10.3 ps) is the flow's own;
sign-off's slack check of the same layout gave +42.7 ps, as in release 2.0,
and +40.1 ps for the 800 MHz bank (whole runs of both banks on the layouts
of commit 4b89ba5, SIGNOFF PASS). The commit that pins the thread count for
``signoff-all`` (bf608a2) took those two figures for one measure and blamed
the thread count for the difference; neither bank's layout changed with it.
At 800 MHz
the new flags at the build port take the top's flat margin down to +7.03 ps
on ``group_far[3]``, with the region flags within 3 ps of it. The 937.5 MHz
top, whose repair may use SLVT, keeps its build port paths above +44 ps in
flat timing, and its worst flat path is ``snoop_ack`` at +17.80 ps.

Not run
-------

No bench run covers an APB reset that cuts a ``FLUSH`` write short, a
``CTRL`` or ``FLUSH`` write that the core takes just before a core reset, a
synchroniser that resolves a cycle late, or a core reset as short as the one
above. The bench's random decoders hold their groups while a ``FLUSH`` write
is in flight, so only ``flush_wait`` delivers groups inside one.
