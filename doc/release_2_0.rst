Release 2.0
===========

Release 2.0 is the micro-op cache's 937.5 MHz speed grade, for the performance variant of the core, whose clock runs 1:1 with LPDDR5X-7500's memory clock at the same SS corner. It has release 1.1's function and RTL, so every port behaves as in release 1.1, cycle for cycle, and release 1.x's outlines, bank placements, top signal pins and die areas, so the chip floorplan takes either grade. Release 1.1.1 stays the 800 MHz product and is built as before (``make signoff``).

The grade is a new implementation from synthesis on, in its own tree, ``build/g938`` (Specification, "937.5 MHz speed grade"). The figures below come from the release run of commit 02ddd53: one clean clone with an empty build folder, one call of ``make signoff-938 SIGNOFF_ARGS=--release``, then ``make handoff-938`` (run record "937.5 MHz grade: release run").

What is new
-----------

- Constraints at 1.0666 ns. The fetch, build and micro-op budgets keep their share of the period (477.8, 533.3 and 426.6 ps), the snoop ports keep 680 ps, and the bank boundary split is 0.68 ns in and 0.81 ns out, which the first placement left as it was. The flow leaves ``scan_en``'s setup paths out when it frees the pin for hold repair, and the scan ports' paths to and from the APB domain's chain are bounded by half the shift period (Integration notes, "937.5 MHz speed grade").
- SLVT cells where synthesis and repair chose them. Flops, latches and clock gates stay RVT or LVT, as the approved list requires.
- Spare cells at both levels, about 3% of the logic cells, in clusters beside the control logic: half inverters, then buffers, NAND2, NOR2, XNOR2, XOR2, AOI21, OAI21 and AO22, and one scan flop a cluster on the clock tree and a scan chain. The hand-off set lists every spare with its master and place.
- The top places its signal pins from a list written from release 1.x's floorplan, and a check compares its abstract with release 1.x's.
- The bank's grid leaves out the 33 M4 vias whose pads stood 37 nm from the signal pins of its first data macro, where an M5 strap meets the macro's pin edge.
- The static IR-drop limit is shared out as 0.8% in a bank and 1.7% at the top, and the SRAM power is scaled to 937.5 MHz.

Contents
--------

- The hand-off set that ``make handoff-938`` writes into ``build/g938/handoff``: for each level the database, DEF, GDS, netlist, SPEF, LEF, Liberty at SS, TT and FF, the constraints of each mode at the slow and fast corners and the Vt mix, then the cell-list script and list, the two spare lists and a manifest (32 files and the manifest). Its manifest is kept in ``runs/manifests/release_2_0_handoff.txt``.
- The repository at the release commit, with release 1.x's tree unchanged in what it builds, and the grade's constraints, settings and sign-off configurations ``uoc_bank_938`` and ``uoc_top_938``.

Figures
-------

Limits are those of the Specification. The slow corner is SS at 0.63 V and 100 C with 5% OCV, and the fast corner is FF.

==========================================  ===============  ==================  ==================
Figure                                      Limit            ``uoc_bank_938``    ``uoc_top_938``
==========================================  ===============  ==================  ==================
setup slack at SS, worst mode               >= 0             +42.7 ps            +40.4 ps
hold slack at FF, worst mode                >= +5 ps         +10.1 ps            +9.7 ps
clock insertion at SS, the level alone      --               269.9 ps            421.4 ps
clock skew at SS, the level alone           --               32.0 ps             31.4 ps
flat setup slack at SS                      >= 0             --                  +21.7 ps
flat hold slack at FF                       >= +5 ps         --                  +10.1 ps
clock insertion, flat, SS                   <= 595 ps        --                  458.6 ps
clock skew, flat, SS                        <= 100 ps        --                  55.0 ps
lookup to output                            <= 9 cycles      7                   7
one-page snoop to acknowledge               <= 10 cycles     7                   7
micro-ops per cycle on hits                 8 (6 to 8)       8.000               8.000
fill-line misses with ``uop_busy`` low      0 (goal)         0 in each of the    0 in each of the
                                                             four figures        four figures
SLVT / LVT / RVT share of instances         SLVT <= 35%      4.7 / 15.5 / 79.8%  13.6 / 8.9 / 77.5%
SLVT share over the design                  <= 35%           --                  6.8%
static IR drop                              0.8% / 1.7%      0.45%               1.41%
power, workload                             --               18.37 mW            90.31 mW
leakage at the power corner                 --               0.79 mW             1.34 mW
placed cells, spares included               --               21,576              26,467
spare cells, clusters                       about 3%         575, 23 (2.77%)     850, 34 (3.37%)
utilization                                 --               56.5%               --
scan chains, longest                        <= 600 flops     6, 488              32, 375
cells outside the approved list             0                0                   0
mutants caught, all and control             26 of 30,        29 of 30,           30 of 30,
                                            14 of 20         20 of 20            20 of 20
DRC, LVS, router violations                 clean            clean               clean
sign-off, ``--release``                     SIGNOFF PASS     SIGNOFF PASS,       SIGNOFF PASS,
                                                             30 checks           30 checks
==========================================  ===============  ==================  ==================

The SLVT share over the design counts the four banks and the top together. SRAM paths, power and IR drop rest on typical-only SRAM views and the specified per-macro SRAM power scaled to 937.5 MHz, so those figures are estimates. The bank's one surviving mutant is release 1.x's (below).

Open
----

- Release 1.x's bank has the same 33 grid vias beside the first data macro's signal pins (M4 spacing 37 nm against 40 nm). Its sign-off samples never held them, and its layouts stay as release 1.0's hashes fix them, so only a later release of the 800 MHz grade can take the fix.
- DRC runs on the windows that sign-off samples. After the M4 fault, the same via pattern was looked for in both levels of the grade by script, and no other pattern was.
- The bank's one surviving mutant is release 1.x's, the third-run flag of slot 7 stuck at 1, which changes no PC or target of a line.
- The spare pool's reach rests on the layout that global placement gives: the bank's tag compare draws on its neighbours' clusters too, and the bank's west macro channel is 32.5 um from its nearest spares against the check's bound of 33.5 um. The pool was sized from the growth that the first runs showed (a quarter in a bank, half at the top), and the spare check holds the share between 2% and 4%.
- The flow leaves ``scan_en``'s setup paths out when it frees the pin for hold repair. Sign-off holds it constant in both modes, so no setup check of it is made anywhere.
- The points that release 1.1.1 lists stay open: the bench model's two unjudged cases, no test of a fill's back-pointer access behind an invalidation, misses on the other ways that a fill clears carry no ``uop_busy``, typical-only SRAM views, sampled DRC, LVS without device extraction, no crosstalk analysis, and the decoders' duties at the build port.
