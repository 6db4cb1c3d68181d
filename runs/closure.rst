Closure: the ECO stage and the thinnest margins
===============================================

The last full sign-off before this work (commit 09de55e) passed with the
bank's hold at FF at +2.7 ps and flat setup at SS at +14.6 ps. The routed top
was repaired inside the router's hook, and there was no ECO stage. This
record covers the ECO stage that sign-off now reads, the causes of the two
thin margins and the fix of each, and the worst paths of each level.

ECO stage
---------

``flow/common/6_1_eco.tcl`` runs once a mode (``func``, then ``shift``) on
the routed level. Each pass reads sign-off's SS and FF extraction of the
stage before it (``signoff run ... --only parasitics -D stage=NAME``). On
every endpoint under the setup target at SS it takes hold buffers off the
worst path where their early paths keep the hold target, then sizes cells up.
On every endpoint under 10 ps of hold at FF it buffers the input pin nearest
the endpoint on the early path whose late paths keep 40 ps over the setup
target. Untouched cells are locked while the changed ones are legalised, only
the changed nets are routed again, and sign-off's extraction of the result
gives every change its slack after (``6_1_eco_report.tcl``). The stage ends
with the approved-cell check and equivalence of its netlist with the RTL.

Layouts of commit 844ff41, slack on sign-off's extraction:

============  =====  =============  ==============  ============  =============
Level         Mode   Setup at SS    Hold at FF      Changes       Hold after
                     before/after   before          (buffers)
============  =====  =============  ==============  ============  =============
``uoc_bank``  func   +50.2 / +50.1  +2.0 ps         104 inserted  +10.0 ps
``uoc_bank``  shift  +8,800         +8.6 ps         1 inserted    +10.0 ps
``uoc_top``   func   +27.5 / +27.5  +9.7 ps         1 inserted    +10.0 ps
``uoc_top``   shift  +113.8         +10.0 ps        none          +10.0 ps
============  =====  =============  ==============  ============  =============

The bank's buffers sit in front of the fill buffer's upper half (53), the
response registers' scan inputs (44), the pseudo-LRU state (5) and the tag
address registers (3). Both ECO netlists were proved equal to the RTL, and
every cell is on the approved list. The same netlists with one buffer turned
into an inverter (``flow/checks/eco_damage.py``) gave NOT-EQUIVALENT at both
levels (``eco-eq-case-uoc_bank``, ``-uoc_top``): an ECO buffer in the bank,
and a hold buffer at the top, whose one ECO buffer drives a scan input that
equivalence does not compare (b7f5f64).

Removal and sizing did not run on these layouts, since no endpoint was
under its setup target. They were tried on the top's routed layout of commit
844ff41 with a 40 ps setup target, in a scratch copy. The first trial took
out a port buffer and a repair buffer that split a large load, and that path
fell from +37.6 to +10.8 ps, so removal was restricted to hold buffers
(56318af). The second trial removed 8 hold buffers and sized 2 cells up, and
sign-off's extraction of its result gave:

===========================================  ============  ===========
Endpoint                                     Before (ps)   After (ps)
===========================================  ============  ===========
``u_builder.pc_low[1][8]/D``                 +27.5         +78.5
``u_builder.group_far[3]/D``                 +27.7         +30.3
``u_builder.group_far[2]/D``                 +29.0         +55.5
``u_queue.g_macro[6]`` ``wdata_in[26]``      +36.0         +77.9
worst setup at SS, worst hold at FF          +27.5, +9.7   +30.3, +10.0
===========================================  ============  ===========

Bank hold at FF
---------------

The thin paths run from ``fill_data`` into the fill buffer's upper half.
Their input delay is 0 ps at the mean clock arrival, whose reference
register sits in the same gated branch, and their data path is one port
buffer. The branch is 168 ps deep at FF, behind the fill buffer's clock gate
and three levels of tree, so the 5% early and late derates on it take
21 ps, and the uncertainty and the flop's hold time take another 10 ps.
Sign-off's extraction of the routed bank (6_final) for one such path:

.. code-block:: text

     0.6  147.1 ^ u_fill.upper[123]$_DFF_P_/CLK      reference, early
     0.0  147.1 v input external delay
     9.0  156.2 v fill_data[188] (in)
    25.6  181.7 v rebuffer1329/Y (BUFx2_ASAP7_75t_R)
     0.7  168.5 ^ u_fill.upper[188]$_DFF_P_/CLK      capture, late
     8.0  176.5   clock uncertainty
     2.4  178.9   library hold time
           4.5   slack (MET)

Repair gave these paths 5 ps at global route, and the extracted wires and
sign-off's extraction took 3 to 4 ps of it. The ECO now buffers each such
input at the register (``eco_hold5529``, +18.1 ps), which the 800 ps input
budget pays for without a setup loss: the path above has +21.0 ps after it.
The input budget and the branch stay as they are, since both follow the
specification (bank inputs at 0.80 ns, registers behind their unit's clock
gate).

Two further causes showed on the way. The flow's own extraction read the
top's gated clock branches up to 7 ps faster than sign-off's, so a top that
the flow saw at +11 ps of hold was at +5.4 ps in sign-off. And a timing
session that read the SPEF after the constraints took the port budgets'
reference register from unextracted arrivals, which moved the top's build
ports by 10 ps. The ECO therefore reads sign-off's extraction, and every
stage reads its parasitics before its constraints (844ff41).

Flat setup at SS
----------------

The build port paths end at ``u_builder.group_far`` and ``pc_low`` behind a
carry chain, with the 625 ps outside budget of the ``build_`` inputs. Three
things set their slack.

Flat timing counts the port budgets from the mean clock arrival of all
registers, the banks' 11,612 included, and these are clocked later on
average than the top's own 2,589. On the layout of commit 161247f the
reference register moved from ``u_return.uop_data[128]`` to a bank register
8 ps later, and the same path lost 8 ps in flat timing:

=============================================  ===========  ===========
``build_uops[23]`` to ``group_far[2]``, SS     Top alone    Flat
=============================================  ===========  ===========
reference register's arrival (ps)              487.1        495.1
slack (ps), layout of 161247f                  +5.4         -2.6
=============================================  ===========  ===========

Hold repair ran without a setup margin, and at the top it put hold buffers
(about 30 ps each at SS) on these paths. Hold repair now keeps the level's
setup margin (161247f), but the margin is judged on estimated wires, and on
the layout of 161247f the path above still held two of them (``hold9649``,
31.5 ps, and ``hold11685``, 29.9 ps). The ECO now takes hold buffers off a
late path where hold allows.

The third is the spread between layouts. The top is synthesised and placed
again whenever the bank's views change, and three builds of the same RTL
gave the top alone +37.8 ps (dedafd1, sign-off), +5.4 ps (161247f) and
+27.5 ps (844ff41) at SS. The top's ECO target for setup is therefore 20 ps,
the flat loss and 10 ps over it, and the trial above shows how far removal
and sizing reach on these paths (``group_far[3]`` gained 2.6 ps). The flow
runs on a pinned 8 threads, so a build of one commit repeats its layout.

On the layouts of commit 844ff41 the top alone had +27.5 ps and flat timing
+24.2 ps at SS (``build_addr[1]`` to ``pc_low[1][8]``), with flat hold at FF
+10.0 ps, insertion 473.5 ps and skew 32.1 ps.

Worst paths
-----------

``make worst-paths`` writes the worst ten paths of each level and of the flat
timing at both corners, with the flow stage whose worst 100 endpoints first
held each endpoint. The excerpt of the release run is in "Worst paths"
(``runs/worst_paths.rst``, generated by ``flow/checks/worst_paths.py``).

What was not run
----------------

- The ECO's removal and sizing ran only in the trial above; the release
  layouts needed neither.
- Crosstalk is not analysed: neither the flow nor sign-off times it.
