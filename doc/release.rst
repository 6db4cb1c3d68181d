Release 1.0
===========

Release 1.0 is the first hand-off of Kangasala-UOC to chip integration: the block ``uoc_top`` with four placed copies of ``uoc_bank``, closed on ASAP7 at 800 MHz on the approved cell list, with its views, constraints, cell-list script and Vt mix. This note is completed from the release run, a full ``make signoff`` and ``make handoff`` of the release commit from a clean checkout. Every entry marked TBD below is taken from that run and from no other. Until it exists, the last full sign-off is that of commit 09de55e, and its figures stand in the README under "Targets and results".

Contents
--------

- The hand-off set that ``make handoff`` writes, with its manifest. The Integration notes, "Hand-off set", say what each file is and which level it belongs to.
- The repository at the release commit: the RTL and its testbench, the constraints of both modes, the flow scripts from synthesis to the ECO stage, the sign-off configuration of each level, the documents and the run records.

==========================  ==================
Item                        Release run
==========================  ==================
release commit              TBD
manifest sha256             TBD
sign-off, ``uoc_bank``      TBD
sign-off, ``uoc_top``       TBD
project checks              TBD
==========================  ==================

Figures
-------

Limits are those of the Specification. The slow corner is SS at 0.63 V and 100 C with 5% OCV, and the fast corner is FF.

==========================================  ===============  ==================  ==================
Figure                                      Limit            ``uoc_bank``        ``uoc_top``
==========================================  ===============  ==================  ==================
setup slack at SS, worst mode               >= 0             TBD                 TBD
hold slack at FF, worst mode                >= 0             TBD                 TBD
flat setup slack at SS                      >= 0             --                  TBD
flat hold slack at FF                       >= 0             --                  TBD
clock insertion, flat, SS and FF            <= 595 ps        --                  TBD
clock skew, flat, SS and FF                 <= 100 ps        --                  TBD
lookup to output                            <= 9 cycles      TBD                 TBD
one-page snoop to acknowledge               <= 10 cycles     TBD                 TBD
micro-ops per cycle on hits                 8 (6 to 8)       TBD                 TBD
static IR drop                              1.0% / 1.5%      TBD                 TBD
SLVT share of instances                     <= 35%           TBD                 TBD
RVT, LVT, SLVT shares of cell area          --               TBD                 TBD
RVT and LVT shares of instances             --               TBD                 TBD
placed cells                                --               TBD                 TBD
cells outside the approved list             0                TBD                 TBD
longest scan chain                          <= 600 flops     TBD                 TBD
DRC, LVS, router violations                 clean            TBD                 TBD
==========================================  ===============  ==================  ==================

SRAM paths, power and IR drop rest on typical-only SRAM views and the specified per-macro SRAM power, so those figures are estimates.

Open
----

The README lists what is open, each item with its reason, and how the partial checks were judged. For this release the main points are these.

- The SRAM views are typical only, so the set holds no true timing of the SRAM paths at SS or FF.
- DRC runs on the windows that the sign-off command samples, and LVS traces metal to the cell pins without device extraction.
- The decoders' duties at the build port cannot be checked inside the block and rest on the decoders' design.
