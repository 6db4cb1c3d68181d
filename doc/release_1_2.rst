Releases 1.2 and 2.1
====================

Release 1.2 is the micro-op cache at 800 MHz and release 2.1 at 937.5 MHz. Both are built from one RTL, which mends five faults of the line builder, the flush handshake and the core side of the APB crossing that releases 1.1.1 and 2.0 share (Design review, "Line builder and APB crossing"). Both grades were laid out again from synthesis, on release 1.x's outlines, bank placements, top signal pins and die areas, so the chip floorplan takes either grade as before.

Every figure below comes from the release run of commit a082a81: one clean clone with an empty build folder, one call of ``make signoff-all SIGNOFF_ARGS=--release``, then ``make handoff`` and ``make handoff-938`` (run record "Response outputs between responses"). The release run of commit 21408dd gave the same layouts and figures, except the tops' mutant count (run record "Releases 1.2 and 2.1: release run"). Commit a082a81 changes only the bench, which now also checks that ``uop_hit``, ``uop_count``, ``uop_busy`` and ``uop_data`` are zero in every cycle with ``uop_valid`` low, and adds a sign-off fault for it at both tops (Design review, row 36).

What changed at the ports
-------------------------

- A group that is split with a rest longer than the line before it now builds both lines. One micro-op of the rest is written a cycle late, and a group driven in the next cycle is dropped when its writes need the same queue macro (Interface, "Build group in the cycle after a long split").
- After a ``FLUSH`` write with bit 0 set, the builder drops every group until the write has completed at the APB port, and then waits for a group with ``build_start`` and ``build_fresh``. The APB side keeps its request to the core up until the transfer completes, so a crossing access holds the core one ``apb_clk`` cycle longer, and an access that follows another at once waits two or three more states instead of one or two.
- Lines begin and end only between instructions. A cut that would fall inside an instruction moves back to its first micro-op, a line that a group fills exactly stays open until the next group, a line whose last instruction the next group continues is closed without it, and no line starts with a micro-op that continues an instruction. The decoders must set ``build_last`` only on a group that ends an instruction.
- Every PC and direct branch target of a line lies in the 8 GB region of the line's start. A line is cut before the first micro-op outside it, and a group that would start a line with a PC or target outside its own region is dropped.
- The counter read data load only when the core takes a counter read, and the core keeps its acknowledge through a core reset while the request is up. A counter read that the core took before a core reset returns the count at its take, and an access that it had not acknowledged is taken again after the reset (Interface, "APB access and a reset of either domain").

The cache's latency, throughput, registers and pins are unchanged: a lookup is answered in cycle 7, a one-page snoop acknowledged in cycle 7, and the workload gives 8 micro-ops a cycle.

What changed in the implementation
----------------------------------

- The RTL, bench and model of release 1.1 are the tree's own, and release 1.1's functional ECO is no longer built. Its scripts, patches and configurations stay in the tree and run at commit 6763996.
- The 800 MHz grade places the top's signal pins from the list written from release 1.0's floorplan, buffers inputs that repair left bare, and keeps the bank grid's M4 via pads clear of the macros' signal pins, as the 937.5 MHz grade does. Release 1.x's latent M4.S.2 fault is gone with it.
- The top's sign-off at 800 MHz reads the bank's own run for the banks' power, as the 937.5 MHz top does, so its power and IR drop now include the four banks.
- The build port's run-distance compare and the region carries sum their operands in carry-save form and take their carries from a prefix tree, which the 937.5 MHz top's flat timing needed.

Contents
--------

- The hand-off sets that ``make handoff`` writes into ``build/handoff`` (800 MHz) and ``make handoff-938`` into ``build/g938/handoff`` (937.5 MHz, with the spare lists). The manifests of commit a082a81 are kept in ``runs/manifests/release_1_2_handoff_a082a81.txt`` and ``runs/manifests/release_2_1_handoff_a082a81.txt``, and those of commit 21408dd beside them.
- The repository at the release commit, with the sign-off configurations ``uoc_bank``, ``uoc_top``, ``uoc_bank_938`` and ``uoc_top_938``.

Figures
-------

Limits are those of the Specification; where the grades differ, the 937.5 MHz limit follows the slash. The slow corner is SS at 0.63 V and 100 C with 5% OCV, and the fast corner is FF.

==========================================  ================  ================  ================  ================  ==================
Target                                      Limit             ``uoc_bank``      ``uoc_top``       ``uoc_bank_938``  ``uoc_top_938``
==========================================  ================  ================  ================  ================  ==================
core clock, setup slack at SS               >= 0              +40.1 ps          +22.2 ps          +42.7 ps          +56.2 ps
hold slack at FF                            >= 0               +9.7 ps           +10.0 ps          +10.1 ps          +10.2 ps
setup / hold slack, flat                    >= 0 / >= 0       (flat)            +7.03 / +10.02    (flat)            +17.80 / +10.07
clock insertion, flat through both levels   <= 595 ps         (flat)            458.2 ps at SS    (flat)            460.6 ps at SS
clock skew, flat through both levels        <= 100 ps         (flat)            43.4 ps at SS     (flat)            39.8 ps at SS
lookup to output                            <= 9 cycles       7 (bench)         7 (bench)         7 (bench)         7 (bench)
one-page snoop to acknowledge               <= 10 cycles      7 (bench)         7 (bench)         7 (bench)         7 (bench)
micro-ops per cycle on hits                 8 (6 to 8)        8.000             8.000             8.000             8.000
fill-line misses with ``uop_busy`` low      0 (goal)          0, 0, 0, 0        0, 0, 0, 0        0, 0, 0, 0        0, 0, 0, 0
SLVT share of instances                     <= 35%            0%                0%                4.7%              16.1%, 7.6% over
                                                                                                                    the design
RVT / LVT share of instances                --                78.1% / 21.9%     75.0% / 25.0%     79.8% / 15.5%     75.4% / 8.5%
static IR drop                              1.0% / 1.5% and   0.39%             1.22%             0.45%             1.44%
                                            0.8% / 1.7%
power, workload (leakage)                   --                15.67 (0.78) mW   77.39 (1.30) mW   18.39 (0.79) mW   90.90 (1.36) mW
spare cells                                 about 3% (938)    --                --                575 (2.77%)       925 (3.30%)
die area                                    release 1.x's     20,523 um2        110,795 um2       20,523 um2        110,795 um2
top signal pins, 938 against 800            equal             --                --                --                1,397 equal
cells (placed)                              --                17,363            28,425            21,576            29,332
cells outside the approved list             0                 0                 0                 0                 0
scan chains of at most 600 flops            <= 600            6 of 483-484      32 of 45-392      6 of 487-488      32 of 45-397
DRC, LVS, router violations                 clean             clean             clean             clean             clean
line / branch coverage                      >= 90%            99.3% / 99.0%     99.8% / 99.2%     99.3% / 99.0%     99.8% / 99.2%
mutants caught, all and control             26 of 30,         30 of 30,         29 of 30,         30 of 30,         29 of 30,
                                            14 of 20          20 of 20          20 of 20          20 of 20          20 of 20
sign-off verdict, ``--release``             SIGNOFF PASS      PASS, 30 checks   PASS, 31 checks   PASS, 30 checks   PASS, 31 checks
==========================================  ================  ================  ================  ================  ==================

The top's scan chains count the top's own 8 chains and the 24 bank chains
that pass through it. SLVT over the design counts the four banks and the top
together. The IR-drop limits are each level's share of 2.5% per rail at 800
MHz and at 937.5 MHz. SRAM paths, power and IR drop rest on typical-only SRAM
views and the specified per-macro SRAM power (scaled to 937.5 MHz in that
grade), so those figures are estimates. The top's power counts the four banks,
which the banks' own runs give.

Open
----

- A group that starts a line and would need a cut is dropped, as is the rest of a split that could not start a line, and a line that a group fills exactly is not committed while the decoders send nothing more.
- No bench run covers an APB reset that cuts a ``FLUSH`` write short, a ``CTRL`` or ``FLUSH`` write that the core takes just before a core reset, a synchroniser that resolves a cycle late, or a core reset of a few cycles around a counter read's acknowledge.
- The 800 MHz top's flat setup margin is +7.03 ps, on the build port's paths into the builder.
- The tops' surviving mutant, a bank's output clock gate held open, changes no output after the first reset by reasoning; its proof did not end within sign-off's limit.
- The points that release 2.0 lists stay open: sampled DRC, the spare pool's sizing and reach, the flow-only ``scan_en`` exception, the bench model's two unjudged cases, no test of a fill's back-pointer access behind an invalidation, misses on the other ways that a fill clears carry no ``uop_busy``, typical-only SRAM views, LVS without device extraction, no crosstalk analysis, and the decoders' duties at the build port.
