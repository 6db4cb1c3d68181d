Release 1.0
===========

Release 1.0 is the first hand-off of Kangasala-UOC to chip integration: the block ``uoc_top`` with four placed copies of ``uoc_bank``, closed on ASAP7 at 800 MHz on the approved cell list, with its views, constraints, cell-list script and Vt mix. Every figure below comes from the release run: a clean checkout of commit 6d443af, ``make signoff SIGNOFF_ARGS=--release`` and ``make handoff`` on its build, and ``make checks`` of the release commit b7f5f64 on the same layouts. The release commit changes only the damage script of the ECO equivalence case (run record "Release 1.0 run").

Contents
--------

- The hand-off set that ``make handoff`` writes, with its manifest. The Integration notes, "Hand-off set", say what each file is and which level it belongs to.
- The repository at the release commit: the RTL and its testbench, the constraints of both modes, the flow scripts from synthesis to the ECO stage, the sign-off configuration of each level, the documents and the run records.

==========================  ==================
Item                        Release run
==========================  ==================
release commit              b7f5f64 (sign-off and hand-off of 6d443af, same inputs)
manifest sha256             ``6cafb02b50d3d758`` (manifest.txt)
sign-off, ``uoc_bank``      SIGNOFF PASS, ``--release``, 30 checks
sign-off, ``uoc_top``       SIGNOFF PASS, ``--release``, 30 checks
project checks              ``make checks`` of b7f5f64 passed
==========================  ==================

Figures
-------

Limits are those of the Specification. The slow corner is SS at 0.63 V and 100 C with 5% OCV, and the fast corner is FF.

==========================================  ===============  ==================  ==================
Figure                                      Limit            ``uoc_bank``        ``uoc_top``
==========================================  ===============  ==================  ==================
setup slack at SS, worst mode               >= 0             +50.6 ps            +27.7 ps
hold slack at FF, worst mode                >= 0             +10.0 ps            +10.0 ps
flat setup slack at SS                      >= 0             --                  +24.2 ps
flat hold slack at FF                       >= 0             --                  +10.0
clock insertion, flat, SS and FF            <= 595 ps        --                  473.5 / 267.8 ps
clock skew, flat, SS and FF                 <= 100 ps        --                  32.1 / 26.1 ps
lookup to output                            <= 9 cycles      7                   7
one-page snoop to acknowledge               <= 10 cycles     7                   7
micro-ops per cycle on hits                 8 (6 to 8)       8.000               8.000
static IR drop                              1.0% / 1.5%      0.38%               1.19%
SLVT share of instances                     <= 35%           0%                  0%
RVT, LVT, SLVT shares of cell area          --               71.5%, 28.5%, 0%    78.7%, 21.3%, 0%
RVT and LVT shares of instances             --               71.4%, 28.6%        79.3%, 20.7%
placed cells                                --               17,307              27,752
cells outside the approved list             0                0                   0
longest scan chain                          <= 600 flops     484                 370, banks 484
DRC, LVS, router violations                 clean            clean               clean
==========================================  ===============  ==================  ==================

SRAM paths, power and IR drop rest on typical-only SRAM views and the specified per-macro SRAM power, so those figures are estimates.

Open
----

The README lists what is open, each item with its reason, and how the partial checks were judged. For this release the main points are these.

- The SRAM views are typical only, so the set holds no true timing of the SRAM paths at SS or FF.
- DRC runs on the windows that the sign-off command samples, and LVS traces metal to the cell pins without device extraction.
- The decoders' duties at the build port cannot be checked inside the block and rest on the decoders' design.
