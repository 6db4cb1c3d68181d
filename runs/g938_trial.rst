937.5 MHz grade: trial placement and first passes
=================================================

The speed grade was synthesized from release 1.1's sources at 1.0666 ns and
placed on release 1.x's floorplan, with SLVT added to the Vt list and the
grade's constraints (bank split 0.68 ns in, 0.81 ns out). Both levels then ran
on through the clock tree, routing and the ECO stage, so that the first pass
also gave sign-off's view of the bank. The path classes come from
``flow/checks/path_classes.tcl`` on each stage's database, with scan_en held
low as in sign-off's functional mode; pass 1's came from a first form of the
script, which took the tag-to-address class as any path into the data macros'
address pins. Placed figures use ideal clocks, and the ECO stage's figures
sign-off's extraction.

Placement
---------

Both levels met the clock at placement by more than the 5% of the period
(53 ps) that the plan asks for, with scan flops, clock gates, OCV and the
40 ps uncertainty in. Synthesis chose SLVT for 17.0% of the bank's cells and
8.2% of the top's; placement and repair took the bank to 18.0%.

=================================  =========  ===========  ==========
Class (worst setup slack, SS)      Placed     Pass 2       Pass 2
                                   (pass 1)   placed       ECO stage
=================================  =========  ===========  ==========
bank: expansion into response      +143.6 ps  +122.2 ps    --
bank: tag compare to data address  +324.1 ps  +409.9 ps    --
bank: inputs (0.68 ns outside)     +252.7 ps  +252.8 ps    --
bank: outputs (0.81 ns outside)    +99.7 ps   +86.2 ps     --
top: builder into build queue      +143.6 ps  +169.6 ps    +42.2 ps
top: build port into builder       +98.8 ps   +125.0 ps    +29.9 ps
top: fetch port                    +402.8 ps  +431.4 ps    +162.7 ps
top: micro-op port                 +364.5 ps  +364.1 ps    +249.7 ps
top: snoop inputs (680 ps)         +241.1 ps  +226.4 ps    +60.2 ps
top: snoop outputs (680 ps)        +177.4 ps  +178.1 ps    +80.3 ps
top: into the banks                +643.3 ps  +634.8 ps    +197.8 ps
top: out of the banks              +536.5 ps  +628.8 ps    +174.6 ps
=================================  =========  ===========  ==========

The bank boundary split stays at its first estimate. Behind its pins the bank
keeps 346.6 ps for inputs and 216.6 ps for outputs, and at placement its input
paths had 252.8 ps of that to spare and its output paths 86.2 ps. The top's
paths into and out of the banks, timed against the banks' views, had more than
600 ps to spare. Neither side asks for time from the other.

First pass: two paths that sign-off does not time
-------------------------------------------------

After the tree, the flow's worst paths at the top ran from ``scan_en`` into
the APB domain's flops (-249 ps at the tree, -153 ps after routing). The flow
frees ``scan_en`` so that hold repair also covers the chains, and the
core-to-APB bound of one period then applied to its tree. Both sign-off modes
hold ``scan_en`` constant, so these paths exist only in the flow, and there
they drew repair away from the functional paths: after routing the builder's
path into the build queue was at -58.5 ps and the build port at -5.2 ps. The
grade's constraints now leave ``scan_en``'s setup paths out when the flow frees
it, and keep their hold checks.

The top's ECO stage then ended at -57.1 ps on a path that sign-off does time:

.. code-block:: text

   Startpoint: scan_in[31] (input port clocked by clk)
   Endpoint: u_apb_regs.apb_prdata[17]$_DFF_P_ (rising edge-triggered flip-flop clocked by apb_clk)
                         500.0 1011.2 v input external delay
                                1087.2   data arrival time
                        1066.6 1066.6   max_delay
                                 -57.1   slack (VIOLATED)

The APB domain's chain takes its scan input from a port timed against the core
clock, so the core-to-APB bound of one period applied, and the port's input
delay counts from the mean clock arrival (511 ps). At 1.25 ns the same path
kept about 125 ps. It carries data only while shifting, when both clocks come
from the tester at 100 MHz, so the grade bounds the scan ports' paths to and
from the APB domain by half the shift period. The top's worst path was then
the build port into the builder, at +20.6 ps.

Sign-off of the first pass's bank
---------------------------------

The bank of the first pass (no spares yet) went through a whole sign-off run.
Every check passed but ``record``, which needs a row of the grade in
``runs/signoff.csv``.

====================  ============  ============
Figure                Limit         Bank, pass 1
====================  ============  ============
setup slack, SS       >= 0          +43.4 ps
hold slack, FF        >= 0          +10.1 ps
static IR drop        <= 0.8%       0.63%
power, workload       --            18.44 mW
leakage               --            0.82 mW
clock skew            --            35.4 ps
mutants caught        >= 26 of 30   29 of 30
====================  ============  ============

The survivor is release 1.x's, ``u_data.after_two[6]`` stuck at 1.

Second pass
-----------

With both exceptions in (commit fce9bf7), the ECO stage ended at +33.3 ps in
the bank and +29.9 ps at the top, with hold at +10.0 and +10.5 ps. SLVT was
13.2% of the top's instances.

Spares, and the faults that sign-off and the checks found
---------------------------------------------------------

The spare cells went in after global placement (commit 01e5181): 575 in 23
clusters in the bank and 850 in 34 at the top. Four faults followed, each
mended at its cause.

- Sign-off's extraction found no wires on the 253 tie nets of the bank's
  spares and stopped the ECO stage: "253 of 22797 loaded nets have no or
  partial parasitics (unrouted or open?): spare_core10_tie_0, ...". The nets
  were routed; each was named as its tie cell. With names of their own
  (``spare_CLUSTER_low_N``) every net has parasitics (commit 27e4c64). The
  global placement stage now also reruns when the spare script changes.
- The top's sign-off failed ``electrical`` on two ports: "2 ports meet logic
  with no buffer or pad between: apb_paddr[2], apb_paddr[3]". Synthesis had
  left one buffer behind each, and the placement stage's repair took it out.
  The grade's top now gives an input that meets more than one pin after
  repair a buffer of its own again; these two are the only ones.
- The pin check failed on 1,360 of the 1,397 signal pins: "pins: FAIL, 1360
  differences in 1397 signal pins of build/uoc_top/uoc_top.lef". The pin
  placer follows the netlist, which the grade changed. The grade's top now
  places its pins from a list written from release 1.x's floorplan DEF, and
  the PINS sections of the two floorplans are equal (commit 04f0474).
- With those in, the top's sign-off of pass 5 passed every check but ``drc``:
  "rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (377.62,
  259.54) in uoc_top ... stock blocks have none". The spot lies in the east
  bank, at the pin edge of its first data macro, where an M5 strap of the
  bank's grid falls. The via pads on the macro's M4 rails there stand 37 nm
  from 33 of the macro's signal pins, which the router does not see. Release
  1.x's bank has the same 33 vias beside the same pins; its sampled windows
  never held them. The grade's bank takes those vias out before fill (commit
  8bfa70d), and the rails keep their vias to the other straps.

==============================  =========  ==========  ==========  ==========
ECO stage                       Pass 2     Pass 3      Pass 4      Pass 5
==============================  =========  ==========  ==========  ==========
bank setup at SS                +33.3 ps   +10.3 ps    +10.3 ps    +10.3 ps
bank hold at FF                 +10.0 ps   +10.1 ps    +10.1 ps    +10.1 ps
top setup at SS                 +29.9 ps   +12.0 ps    +28.5 ps    +41.3 ps
top hold at FF                  +10.5 ps   +10.1 ps    +10.5 ps    +10.3 ps
flat setup at SS                --         +5.9 ps     +20.3 ps    +21.7 ps
flat hold at FF                 --         +10.1 ps    +10.1 ps    +10.1 ps
==============================  =========  ==========  ==========  ==========

Pass 3 added the spares, pass 4 the top's port buffers, pass 5 release 1.x's
top pins. The bank of passes 3
and 4 is the same layout (equal hashes of its DEF, netlist and GDS). In pass
3 the top's worst path, the build port into the builder, crossed four hold
buffers (129 ps) behind ``build_uops[219]``; in pass 4 it kept +28.5 ps. The
flat figures come from the project's flat timing on the ECO stage's
extraction. The bank's sign-off of pass 3 passed every check (SIGNOFF PASS,
recorded with ``--record``): setup +42.7 ps, hold +10.1 ps, IR drop 0.45%,
workload power 18.37 mW with 0.79 mW of leakage, 4.7% SLVT.

The top's sign-off of pass 5, recorded with ``--record``, gave setup +40.4 ps,
hold +9.7 ps, IR drop 1.41% (limit 1.7%), workload power 90.3 mW with 1.34 mW
of leakage, all 30 mutants caught, and the DRC markers above; the levels check
passed on the bank's run.
