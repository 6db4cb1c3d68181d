Release 1.1.1
=============

Release 1.1.1 is release 1.1 signed off as a design. Its layouts, netlists and views are those of release 1.1, built again from a clean checkout, and the banks answer a lookup of the line that a fill is writing with ``uop_busy`` as release 1.1 does (Specification, "Misses and uop_busy"). What changes is how the top's ECO is judged and how far the testbench checks that rule, which it now judges on every response.

Every figure below comes from the release run of commit ebb12fd: one clean clone with an empty build folder, one call of ``make signoff SIGNOFF_ARGS=--release``, then ``make handoff`` and ``make eco-handoff`` (run record "Release 1.1.1 run").

What changed against release 1.1
--------------------------------

The top's ECO changes no file of the top's layout, only the bank inside it. Release 1.1 gave the top's frozen check release 1.0's top DEF as its start, which is the final layout itself, and sign-off refused that start, so the top did not sign off. In release 1.1.1 the frozen table starts from release 1.0's signed-off top netlist and keeps ports, netlist and clock tree. Sign-off then compares the final layout's cells and connections with release 1.0's and counts the cells added, whose goal is 0. The DEF, and with it the placement, pins and outline, rests on ``make eco-top-frozen``, which compares the top's DEF and netlist with release 1.0's byte for byte and fails on a copy with one cell moved. The pending list of sign-off items is empty.

The testbench of release 1.1 judged ``uop_busy`` exactly only while a lookup reached the bank in every cycle. In release 1.1.1 the model follows every fill from the top's ports: the builder's queue write, the build queue, the serial commit with its page table, and the fill in its bank with both slots, the victim choice, the back-pointer rows and the valid bit. It keeps each bank's ways, valid bits, pseudo-LRU state and back-pointer rows, so it knows whether a fill keeps a cached line, and every response of every run is judged on hit, miss and ``uop_busy``. A run fails if a response can't be judged, and none was left out (74,470 responses a level). The specification now gives every step of a fill in port cycles (Specification, "Fill timing at the ports"), and states what an abandon in the cycle of a victim choice or a slot does.

Three cases look up the filling line where release 1.1's bench did not: every other cycle and at random gaps (``fill_gaps``), on two pages, whose second back-pointer row keeps the window open longer (``fill_rows``), and behind the back-pointer sweep after a core reset, whose window lasts about 240 cycles (``fill_sweep``). The workload also looks up the lines that it is building, so its power is higher than release 1.1's. On release 1.0's RTL 10 of the 12 runs fail, each on a miss of a filling line with the flag low. The RTL patch did not change, so the layouts did not either.

``make signoff`` now runs the top's sign-off and the project's checks of release 1.0 beside the ECO's layouts, sign-off and checks, once the bank has signed off. The specification now says that only a fill's back-pointer accesses wait for the sweep after a reset.

Contents
--------

- The hand-off set that ``make eco-handoff`` writes into ``build/eco/handoff``, with its manifest (30 files, stage ``8_2_eco``). 26 of its 30 hashes equal release 1.1's. The other four are the GDS and SPEF of each level, written from the same DEFs and netlists and of the same sizes; in the release run of commit c698ccb such files were found equal to release 1.1's but for the time stamps that a rebuild writes, and that comparison was not run again in this release run, whose machine no longer held the older files. The manifests of both runs are kept in ``runs/manifests``.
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
responses judged, RTL and gate level        every one        74,470 and          74,470 and
                                                             595,760, none       595,760, none
                                                             left out            left out
static IR drop                              1.0% / 1.5%      0.38%               1.21%
power, workload                             --               15.70 mW            77.26 mW
placed cells                                --               17,508              27,752
cells added against release 1.0             210 / 0 (goal)   202                 0
mutants caught, all and control             26 of 30,        29 of 30,           30 of 30,
                                            14 of 20         20 of 20            20 of 20
DRC, LVS, router violations                 clean            clean               clean
sign-off, ``--release``                     SIGNOFF PASS     SIGNOFF PASS,       SIGNOFF PASS,
                                                             31 checks           31 checks
==========================================  ===============  ==================  ==================

The four fill-line figures are ``fill_line_misses``, ``fill_gap_misses``, ``fill_rows_misses`` and ``fill_after_sweep_misses``. Release 1.0's RTL gives 36, 37, 51 and 2,124 on the same bench (run record "Release 1.1 bench"). Release 1.0's own sign-off in the same run passed at both levels with the margins it was released with: setup +50.6 ps and +27.7 ps, hold +10.0 ps at both levels, and flat setup +24.2 ps, hold +10.0 ps, insertion 473.5 ps and skew 32.1 ps. The ECO bank's one surviving mutant is the one that release 1.1 had, which sign-off's proof left undecided in this run (run record "Release 1.1.1 run"). The workload's power is higher than release 1.1's (15.28 and 73.10 mW) because the workload now also looks up the lines that it is building; the layouts are the same.

SRAM paths, power and IR drop rest on typical-only SRAM views and the specified per-macro SRAM power, so those figures are estimates.

Open
----

- The bench's model leaves two cases to the responses: a flush whose cycle X is hidden behind an open snoop, and a ``CTRL`` write in flight. No run reaches them, and a run that does fails.
- A valid bit held back by an invalidation on the back-pointer macro is not tested, because every accepted snoop drops a fill that has not set its valid bit before the invalidation reaches the macro.
- The points that release 1.1 lists stay open: misses on the other ways that a fill clears carry no ``uop_busy``, the copied cone keeps its own 124 inverters, and release 1.0's typical-only SRAM views, sampled DRC, LVS without device extraction and the decoders' duties at the build port.
