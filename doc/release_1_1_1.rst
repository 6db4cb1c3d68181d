Release 1.1.1
=============

Release 1.1.1 is release 1.1 signed off as a design. Its layouts, netlists and views are those of release 1.1, built again from a clean checkout, and the banks answer a lookup of the line that a fill is writing with ``uop_busy`` as release 1.1 does (Specification, "Misses and uop_busy"). What changes is how the top's ECO is judged and how far the testbench checks that rule.

Every figure below comes from the release run of commit c698ccb: one clean clone with an empty build folder, one call of ``make signoff SIGNOFF_ARGS=--release``, then ``make handoff`` and ``make eco-handoff`` (run record "Release 1.1.1 run").

What changed against release 1.1
--------------------------------

The top's ECO changes no file of the top's layout, only the bank inside it. Release 1.1 gave the top's frozen check release 1.0's top DEF as its start, which is the final layout itself, and sign-off refused that start, so the top did not sign off. In release 1.1.1 the frozen table starts from release 1.0's signed-off top netlist and keeps ports, netlist and clock tree. Sign-off then compares the final layout's cells and connections with release 1.0's and counts the cells added, whose goal is 0. The DEF, and with it the placement, pins and outline, rests on ``make eco-top-frozen``, which compares the top's DEF and netlist with release 1.0's byte for byte and fails on a copy with one cell moved. The pending list of sign-off items is empty.

The testbench of release 1.1 judged ``uop_busy`` exactly only while a lookup reached the bank in every cycle. Release 1.1.1 places the fill's window from the top's ports in three more cases, in every bank: the filling line looked up every other cycle and at random gaps (``fill_gaps``), a line on two pages, whose second back-pointer row keeps the window open longer (``fill_rows``), and a fill that waits for the back-pointer sweep after a core reset, whose window lasts about 240 cycles (``fill_sweep``). Each case fails on release 1.0's RTL and passes on release 1.1's. The RTL patch did not change, so the layouts did not either.

``make signoff`` now runs the top's sign-off and the project's checks of release 1.0 beside the ECO's layouts, sign-off and checks, once the bank has signed off. The specification now says that only a fill's back-pointer accesses wait for the sweep after a reset.

Contents
--------

- The hand-off set that ``make eco-handoff`` writes into ``build/eco/handoff``, with its manifest (30 files, stage ``8_2_eco``). Its files equal release 1.1's (26 of 30 hashes are equal, and the GDS and SPEF of each level differ only in the time stamps that a rebuild writes), and the manifest of release 1.1's run is kept in ``runs/manifests``.
- The repository at the release commit, with release 1.0's tree, the ECO's patches and scripts, and the four sign-off configurations.

Figures
-------

Limits are those of the Specification. The slow corner is SS at 0.63 V and 100 C with 5% OCV, and the fast corner is FF.

==========================================  ===============  ==================  ==================
Figure                                      Limit            ``uoc_bank``        ``uoc_top``
==========================================  ===============  ==================  ==================
setup slack at SS, worst mode               >= 0             +50.6 ps            +27.7 ps
hold slack at FF, worst mode                >= 0             +10.0 ps            +10.0 ps
clock insertion at SS, the level alone      --               291.5 ps            456.5 ps
clock skew at SS, the level alone           --               23.1 ps             28.2 ps
flat setup slack at SS                      >= 0             --                  +22.5 ps
flat hold slack at FF                       >= 0             --                  +10.0 ps
clock insertion, flat, SS                   <= 595 ps        --                  473.7 ps
clock skew, flat, SS                        <= 100 ps        --                  32.3 ps
lookup to output                            <= 9 cycles      7                   7
one-page snoop to acknowledge               <= 10 cycles     7                   7
micro-ops per cycle on hits                 8 (6 to 8)       8.000               8.000
fill-line misses with ``uop_busy`` low      0 (goal)         0 in each of the    0 in each of the
                                                             four figures        four figures
static IR drop                              1.0% / 1.5%      0.38%               1.19%
power, workload                             --               15.28 mW            73.10 mW
placed cells                                --               17,508              27,752
cells added against release 1.0             210 / 0 (goal)   202                 0
mutants caught, all and control             26 of 30,        29 of 30,           30 of 30,
                                            14 of 20         20 of 20            20 of 20
DRC, LVS, router violations                 clean            clean               clean
sign-off, ``--release``                     SIGNOFF PASS     SIGNOFF PASS,       SIGNOFF PASS,
                                                             31 checks           31 checks
==========================================  ===============  ==================  ==================

The four fill-line figures are ``fill_line_misses``, ``fill_gap_misses``, ``fill_rows_misses`` and ``fill_after_sweep_misses``. Release 1.0's RTL gives 36, 37, 54 and 2,124 on the same bench (run record "Release 1.1 bench"). Release 1.0's own sign-off in the same run passed at both levels with the margins it was released with: setup +50.6 ps and +27.7 ps, hold +10.0 ps at both levels, and flat setup +24.2 ps, hold +10.0 ps, insertion 473.5 ps and skew 32.1 ps. The ECO bank's one surviving mutant is the one that release 1.1 had (run record "Release 1.1.1 run").

SRAM paths, power and IR drop rest on typical-only SRAM views and the specified per-macro SRAM power, so those figures are estimates.

Open
----

- The testbench judges ``uop_busy`` exactly in the every-cycle streams and in the three cases above. In the other runs (the workload, random and most directed runs) a miss with the flag low is still accepted where it may lie inside a window. Placing those windows needs either a monitor at the bank's ports, which sign-off's bench rules refuse ("the bench reaches inside the design"), or the cycles from the last build group to the commit and of a commit that allocates a page, which the specification does not give.
- A valid bit held back by an invalidation on the back-pointer macro is not tested, because every accepted snoop drops a fill that has not set its valid bit before the invalidation reaches the macro.
- The points that release 1.1 lists stay open: misses on the other ways that a fill clears carry no ``uop_busy``, the copied cone keeps its own 124 inverters, and release 1.0's typical-only SRAM views, sampled DRC, LVS without device extraction and the decoders' duties at the build port.
