Release 1.1
===========

Release 1.1 changes one rule of the bank and carries the change into release 1.0's signed-off layout as a functional ECO. Lookups of the line that a fill is writing, which miss between the fill's victim choice and the setting of its valid bit, now carry ``uop_busy``, so the decoders no longer queue that path for building again (Specification, "Misses and uop_busy"). Every other rule, the sustained-hit throughput, the latencies and the snoop rules are those of release 1.0.

Every figure below comes from the release run: a clean checkout that built and signed off release 1.0 and then the ECO with ``--release`` (run record "Release 1.1 run", which gives the commits).

How the change was made
-----------------------

The release 1.0 tree stays as it was. ``rtl/``, ``tb/``, ``model/``, the constraints and the flow still rebuild release 1.0's databases, and ``eco/release_1_0.sha256`` lists the sha256 of its DEFs and netlists at both levels. The ECO checks that list before it runs and stops on any difference.

The change itself is three patches in ``eco/uop_busy_fill_line/`` (RTL, testbench and model), which make applies to a copy in ``build/eco/src``. Only the bank's RTL changes. The bank's compare stage compares the lookup's registered address, context, set and directions with the fill's held entry and set, in the fill steps between the victim choice and the valid bit, and ORs the match into the answer stage's busy register. The compare reads registers only, so it adds no flop and no port, and it stays off the tag-to-data-address path.

The ECO synthesises the patched RTL on the approved list, copies the input cone of the changed register (``u_tag.answer_busy``) into release 1.0's signed-off bank database and sweeps the one gate left without a load. The start cells stay locked while the new cells are legalised beside their inputs, and only the changed nets are routed again. The timing ECO of release 1.0 then runs on the result and finds nothing to mend. The top keeps its netlist and layout, and its GDS and views are written again with the ECO bank.

Contents
--------

- The hand-off set that ``make eco-handoff`` writes into ``build/eco/handoff``, with its manifest (release run: 30 files, stage ``8_2_eco``, commit cae08ae, sha256 of ``manifest.txt`` ``763c5e7d5020a157``). It holds the same files as release 1.0's set (Integration notes, "Hand-off set"), taken from the ECO stage ``8_2_eco`` of both levels.
- The repository at the release commit, with the patches, the ECO scripts (``flow/eco.mk``, ``flow/eco_top.mk``, ``flow/eco/``, ``flow/common/8_1_patch.tcl``) and the ECO's sign-off configurations (``signoff/uoc_bank_eco.toml``, ``signoff/uoc_top_eco.toml``).

Figures
-------

Limits are those of the Specification. The slow corner is SS at 0.63 V and 100 C with 5% OCV, and the fast corner is FF.

==========================================  ===============  ==================  ==================
Figure                                      Limit            ``uoc_bank``        ``uoc_top``
==========================================  ===============  ==================  ==================
setup slack at SS, worst mode               >= 0             +50.6 ps            +27.7 ps
hold slack at FF, worst mode                >= 0             +10.0 ps            +10.0 ps
flat setup slack at SS                      >= 0             --                  +22.5 ps
flat hold slack at FF                       >= 0             --                  +10.0 ps
clock insertion, flat, SS                   <= 595 ps        --                  473.7 ps
clock skew, flat, SS                        <= 100 ps        --                  32.3 ps
lookup to output                            <= 9 cycles      7                   7
one-page snoop to acknowledge               <= 10 cycles     7                   7
micro-ops per cycle on hits                 8 (6 to 8)       8.000               8.000
fill-line misses with ``uop_busy`` low      0 (goal)         0                   0
static IR drop                              1.0% / 1.5%      0.38%               1.19%
power, workload                             --               15.3 mW             73.1 mW
SLVT share of instances                     <= 35%           0%                  0%
RVT and LVT shares of instances             --               71.7%, 28.3%        79.3%, 20.7%
placed cells                                --               17,508              27,752
cells outside the approved list             0                0                   0
DRC, LVS, router violations                 clean            clean               clean
sign-off, ``--release``                     SIGNOFF PASS     SIGNOFF PASS,       FAIL on two tool
                                                             31 checks           rows, 29 passed
==========================================  ===============  ==================  ==================

SRAM paths, power and IR drop rest on typical-only SRAM views and the specified per-macro SRAM power, so those figures are estimates. The fill-line figure counts the misses of entry point E with ``uop_busy`` low in the bench's two fills with a free first slot. Release 1.0's RTL gives 36 there, 18 for each fill.

What the ECO changed
--------------------

Sign-off's frozen check compares the ECO bank with release 1.0's signed-off bank. It keeps ports, pins, pin order, outline, placement and clock tree, and excepts only the swept gate.

=================================  ==========================================
Figure                             ECO bank against release 1.0
=================================  ==========================================
cells added (goal at most 210)     202, all copied from the patched synthesis
cells removed                      1, the AND gate that fed ``u_tag.answer_busy``
cells resized, cells moved         0, 0
nets rerouted                      452
tag to data address, setup at SS   +308.7 ps before, +307.5 ps after
=================================  ==========================================

The 202 cells are the changed register's whole input cone in the patched synthesis. 124 of them are inverters on register outputs, because the scan flops have QN only. The synthesis of the whole bank grew by 89 cells only, since it shares most of those inverters with the logic that release 1.0 already holds.

At the top, sign-off's frozen check stops with "frozen.start is the final layout itself", because the top's ECO keeps release 1.0's DEF byte for byte, and ``cells_added`` is then not measured. Both items stand in ``signoff/pending`` as tool rows, and the top's ECO sign-off gives SIGNOFF FAIL under ``--release`` on exactly those two items, with every other check passed (29). ``make eco-top-frozen`` compares the top's DEF and netlist with release 1.0's and finds them equal (114,856 components, none added, removed or moved), and it fails on a copy with one cell moved. A probe with a copy of the start DEF that carried one added comment line passed all six kept items, so the check itself finds no change. That copy is not used, since it would only step round the refusal.

Open
----

- Misses on the other ways that a fill clears (the pseudo-LRU victim, or a replaced path at the same entry point whose directions part from the new line's) still carry ``uop_busy`` low, because those lines are gone and must be built again.
- The bench checks ``uop_busy`` exactly only where a lookup reaches the bank in every cycle, so that the ports show the fill's slots. Elsewhere it accepts a miss with the flag low that may fall inside a fill's window. No test delays a valid bit by holding the back-pointer macro with an invalidation.
- The copied cone keeps its own 124 inverters on register outputs. Joining it to the inverters that the start already holds would add about 90 cells instead of 202, but would load the tag compare's inverters, which lie on the tag-to-data-address path.
- The points that release 1.0 lists stay open: typical-only SRAM views, sampled DRC, LVS without device extraction, and the decoders' duties at the build port.
