Integration notes
=================

Kangasala-UOC is handed over as one hard block, ``uoc_top``, which holds four placed copies of the bank partition ``uoc_bank``. The chip places it once in each of its eight cores, with the branch predictor to the north, the decoders to the south and the L2 to the east. How the block works is given in the Specification, and what is seen at its ports in the Interface document.

Figures in these notes come from the release run of commit 21408dd (release note "Releases 1.2 and 2.1"), which signed off each level's ECO stage in both grades. Where one figure is given, it is the 800 MHz grade's.

Releases 1.2 and 2.1
--------------------

Release 1.2 (800 MHz) and release 2.1 (937.5 MHz) are built from one RTL and laid out again from synthesis (release note "Releases 1.2 and 2.1"). The outline, the bank placements, the top's signal pin shapes, the ``VDD`` and ``VSS`` pins on M9 and the die area are those of release 1.x, so the chip floorplan takes either grade unchanged. The netlists, GDS, SPEF and timing models are new, so the chip's own timing, extraction and DRC must be run again on them. Three points change for the neighbours:

- The decoders must set ``build_last`` only on a group that ends an instruction, because the builder now ends lines only between instructions and cannot see an instruction's length.
- After a ``FLUSH`` write with bit 0 set, the builder builds nothing until the write has completed at the APB port and a group with ``build_start`` and ``build_fresh`` has arrived, so the decoders' rule for ``build_fresh`` counts from the completion, as before.
- A crossing APB access keeps the core busy one ``apb_clk`` cycle longer than in releases 1.x and 2.0, so an access that follows another at once waits two or three more states.

Hand-off set
------------

``make handoff`` builds both levels from the checkout and writes the set below into ``build/handoff/``. Every layout view is taken from the ECO stage (``build/LEVEL/6_1_eco.*``), which is also the stage that sign-off reads, so the set holds the databases that sign-off checks. A manifest lists every file with its size, its sha256 and the commit that built it, and says whether the checkout held uncommitted changes. The target fails when a file of the set is missing or empty. A further check loads each constraint file in the timing engine with the hand-off netlist, Liberty and SPEF, and fails on an error, an unresolved object or an unmatched name. None of these files is committed. A hand-off is only as good as the sign-off of the same commit, so ``make signoff`` must pass on that commit first.

===================================================  ======  ===================================================================
File                                                 Level   Contents
===================================================  ======  ===================================================================
``uoc_top.odb``, ``uoc_bank.odb``                    each    final database of the ECO stage, in the router's format
``uoc_top.def``, ``uoc_bank.def``                    each    the same layouts as DEF, for other tools
``uoc_top.gds``                                      top     layout of the block, with the four banks and the kit's cell layouts merged in
``uoc_bank.gds``                                     bank    layout of one bank
``uoc_top.lef``                                      top     abstract for the chip: outline, signal pins, ``VDD`` and ``VSS`` pins on M9, obstructions
``uoc_bank.lef``                                     bank    abstract of the bank, as the top's own runs read it
``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``  each    timing model at SS, TT and FF
``uoc_top.v``, ``uoc_bank.v``                        each    final netlist with the scan chains stitched; the top instantiates ``uoc_bank`` four times
``uoc_top.spef``, ``uoc_bank.spef``                  each    sign-off's extraction of the ECO stage, one set a level because the kit has one RC set
``LEVEL.MODE.CORNER.sdc``                            each    constraints of mode ``func`` or ``shift`` at corner ``slow`` or ``fast``, as sign-off reads them, in ps and fF; they source no other file
``cell_list.py``, ``cells.txt``                      both    the script that writes the approved cell list from the installed libraries, and the list it wrote
``LEVEL.vt_mix.txt``                                 each    Vt mix of the final netlist: RVT, LVT and SLVT shares of instances and of cell area
``manifest.txt``                                     both    size, sha256 and building commit of every file above
===================================================  ======  ===================================================================

The chip reads the top's LEF, Liberty, GDS, netlist and SPEF. The bank's views are needed to read the top's database and netlist, and to repeat the flat timing below. The timing models are written without the driving cell of the constraints, because a driving cell on ``clk`` would be counted into every arc of the model, so the chip's own drivers apply.

The slow corner is SS at 0.63 V and 100 C with 5% OCV, and the fast corner is FF. Sign-off times setup and hold at both, and the typical model is written beside them.

What the set does not hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

- A timing model of the SRAM paths at SS and FF. The kit's SRAM views are typical only, so every level times them at SS and FF with a 10% derate in place of 5%. Every slack on an SRAM path, at either level and in the models, is therefore an estimate.
- SRAM layouts. The kit's SRAMs have none, so the GDS holds each SRAM as an empty cell, and LVS took them as black boxes with their LEF pins.
- A power view. Power and IR drop rest on the specified per-macro power of the SRAMs (Specification, "Power"), and the figures are estimates.
- A second RC set, since the kit has one.
- RTL, testbench and flow scripts. They stay in the repository, which the manifest's commit identifies.

Clocks
------

===========  ===================  =====================  ===================  ====================
Port         Mode ``func``        Mode ``shift``         Setup uncertainty    Hold uncertainty
===========  ===================  =====================  ===================  ====================
``clk``      1.25 ns (800 MHz)    10 ns (100 MHz)        40 ps                8 ps
``apb_clk``  10 ns, asynchronous  10 ns                  300 ps               8 ps
===========  ===================  =====================  ===================  ====================

The ``clk`` pin sits in the middle of the north edge and is the root of the block's tree. A trunk runs down the spine to a hub that feeds the two bank pairs and a tree for the top's own registers, which is balanced against the bank registers (Specification, "Clock tree").

The flat run of the release build measured the tree through both levels. At SS the latest register is clocked 458.2 ps after the ``clk`` pin (``u_bank3/u_fill.upper[246]``), and the skew is 43.4 ps over 14,354 registers, so every register of both levels is clocked between 414.8 and 458.2 ps after the pin. At FF the insertion delay is 255.5 ps and the skew 27.9 ps. The 937.5 MHz grade gives 460.6 ps and 39.8 ps at SS. The limits are 595 ps and 100 ps. Clock gates and SRAM clock pins are not counted as registers.

The port budgets below count from the mean clock arrival at the block's port registers, so the neighbours' trees must clock their own port registers at that same time. These are the predictor's registers that drive ``fetch_``, the decoders' registers that drive ``build_`` and take ``uop_``, and the L2's registers on ``snoop_``. Counted from the point at which the chip's tree drives the ``clk`` pin, the block's registers sit 414.8 to 458.2 ps later at SS, so the predictor's and the decoders' trees must bring their port registers into that window. When a neighbour's register is clocked later than the block's port registers, the difference comes off the budget of a path into the block and is added to the budget of a path out of it, and the path out of the block loses hold margin. When it is clocked earlier, the reverse holds and the path into the block loses hold margin. Every hold check at the ports assumes a minimum external delay of 0 ps, so such a difference must be covered by the neighbour's own minimum delay.

Resets
------

=============  ===========  ===================================================================================================
Port           Domain       What it resets
=============  ===========  ===================================================================================================
``rst_n``      ``clk``      the whole core domain: the four banks, the lookup and output pipelines, the builder and build queue, the commit, the page table, the invalidation sequencer, the counters, the core side of the APB crossing and the core's copy of ``CTRL.ENABLE``
``apb_rst_n``  ``apb_clk``  the APB domain: the ``CTRL`` register, the APB side of the crossing, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``
=============  ===========  ===================================================================================================

Both resets are active low and asynchronous at the pins. Each passes through a two-flop synchroniser in its own domain and then acts synchronously, so the clocks must run while a reset is asserted, and a reset must stay low over at least two rising edges of its clock to be seen for certain. The constraints bound the wire from ``rst_n`` to its synchroniser by one core period (1,250 ps, clock latency ignored). ``apb_rst_n`` keeps the 4 ns APB budget and is bounded by one APB period (10 ns) to its synchroniser.

At power-up both resets must be asserted together, and ``rst_n`` must stay low until the APB reset has taken effect, that is over at least three ``apb_clk`` edges with ``apb_rst_n`` low. Otherwise the core can leave reset while the APB side still holds its power-up request and act on it. Later, either domain can be reset alone. A core reset alone empties every pipeline and queue, clears every line, acknowledges an open snoop in its first cycle and holds ``snoop_ready`` low, while the APB side keeps working. An APB reset alone ends an APB access in progress without a response and leaves the core running. After a reset of one domain alone, software writes ``CTRL`` again, because each copy of ``ENABLE`` is reset only with its own domain. The cycle in which each port accepts a request again is given in the Specification, "Resets".

Pins, layers and budgets
------------------------

Pins sit on the edge that faces the unit they connect to, and the pin scripts place them by port name. The north and south pins use the vertical layers M5 and M7, and the east and west pins the horizontal layers M4 and M6. The block routes signals on M2 to M7 over its whole area, and M8 and M9 carry its power grid, so the chip routes nothing over the block.

==========  =================================  ======  ==================================================================
Edge        Interface                          Pins    Place
==========  =================================  ======  ==================================================================
north       ``clk``, ``rst_n``                 2       within 2 um of the middle of the spine
north       ``fetch_``                         62      across the 80 um spine
south       ``uop_``, ``build_``               1,154   across the 80 um spine
east        ``snoop_``, ``apb_``               114     within the 11.93 um channel between the north and south banks
west        ``scan_``                          65      within the same channel
==========  =================================  ======  ==================================================================

Each budget is the part of the period taken outside the block, counted from the mean clock arrival at the port registers. Every input is timed as driven by ``BUFx2_ASAP7_75t_R``, every output as loaded with 10 fF, and every minimum external delay is 0 ps.

====================================================  =========  ===========  =======================================================
Ports                                                 Direction  Budget       Meaning for the neighbour
====================================================  =========  ===========  =======================================================
``fetch_*``                                           input      560 ps       the predictor's outputs arrive within 560 ps of the clock
``build_*``                                           input      625 ps       the decoders' outputs arrive within 625 ps
``uop_*``                                             output     500 ps       the decoders have 500 ps from the pins to their registers
``snoop_valid``, ``snoop_kind``, ``snoop_ppn``        input      680 ps       the L2's request arrives within 680 ps
``snoop_ready``, ``snoop_ack``                        output     680 ps       the L2 has 680 ps to its registers
``apb_*`` except ``apb_clk``                          both       4 ns         of the 10 ns ``apb_clk`` period
``scan_in``, ``scan_out``                             both       500 ps       the tester's budget, in both modes
====================================================  =========  ===========  =======================================================

``scan_en`` is held by case analysis, at 0 in ``func`` and at 1 in ``shift``, and is not timed in either mode.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and its pins are the M9 straps of its grid. They run north to south across the whole block, 1.6 um wide, with ``VDD`` and ``VSS`` alternating and one pair every 21.6 um. Below them, M8 straps of the same width and pitch run east to west. M7 straps at a 10.8 um pitch cross the banks and meet the banks' M6 supply pins, and M5 and M6 straps with M1 and M2 rails feed the spine's cells. The exact strap positions are in the top's LEF.

The chip's grid meets the block at its M9 pins. Chip M9 straps that continue the block's at the same width, pitch and net order join them at the north and south edges, and the chip's M8 straps end at the east and west edges. The chip runs no strap of its own over the block, because the block's M8 and M9 cover it.

The static IR-drop limit of 2.5% per rail is shared between the levels, because their drops add. It is measured from the block's M9 pins, so the chip's own drop up to those pins comes on top of it and is the chip's to budget.

=========  =======  =====================
Level      Share    Commit 21408dd
=========  =======  =====================
bank       1.0%     0.39%
top        1.5%     1.22%
=========  =======  =====================

Both figures rest on the specified per-macro power of the SRAMs, so they are estimates.

Scan
----

The block has 32 scan chains, which shift at 100 MHz with ``scan_en`` high. Every clock gate is open while ``scan_en`` is high, and every flop is on a chain except the first stage of each synchroniser. Each level stitches its own chains by placement, with at most 600 flops a chain, and each chain holds the flops of one clock domain, so both ``clk`` and ``apb_clk`` must run from the tester at 100 MHz while shifting. The scan flops have only an inverting output, so a bit is inverted at every flop of a chain. Only the ``func`` and ``shift`` modes are constrained, and no capture mode is timed.

===============================  ==============================================  ==============
Chains                           Ports                                           Count
===============================  ==============================================  ==============
bank ``i``, chain ``c``          ``scan_in[6*i+c]``, ``scan_out[6*i+c]``         24, six a bank
top, chain ``c``                 ``scan_in[24+c]``, ``scan_out[24+c]``           8
===============================  ==============================================  ==============

At commit 21408dd the bank chains hold 483 or 484 flops each and the top's own chains 45 to 392 at 800 MHz, and 487 or 488 and 45 to 397 at 937.5 MHz, so the longest chain is 488 flops. The scan shift simulation of that build passed through all 32 chains in both grades.

What the neighbours must do
---------------------------

The predictor
  The fetch port has no ready signal. Every cycle with ``fetch_valid`` high is a lookup, and every lookup accepted outside reset gets exactly one response on ``uop_valid`` seven cycles later, in order. Lookups driven during a core reset, and until the first accepted cycle that the Specification gives, get no response, so the predictor must not wait for them.

The decoders
  The build port has no ready signal either. A group is dropped when the build queue is full, during a snoop, remap or flush, during a core reset, when ``CTRL.ENABLE`` is clear, and for the other reasons that the Specification lists under "Line build". A dropped group costs only hit rate, because the lookup of that block misses and the decoders build it again. The decoders must keep the rules of the Interface document, "Lookup and build rules":

  - Groups are delivered in the order in which their bytes were fetched.
  - ``build_start`` is set on every group that begins a line at a lookup entry point and on every group that does not continue the previous group's path, after a redirect for example. After a dropped group the builder takes nothing until a group with ``build_start``.
  - Every micro-op carries the PC of its own instruction, the micro-ops of one instruction follow each other, and ``build_last`` is set only on a group that ends with an instruction's last micro-op. A line then never begins or ends inside an instruction.
  - A group's bytes lie in at most two 4 KB pages. ``build_ppn`` names the page of its first byte, and ``build_two_pages`` with ``build_second_ppn`` names the other page whenever any byte of the group lies there, including an instruction that spans the boundary and micro-ops after a taken branch into another page.
  - ``build_fresh`` is set only on a group whose bytes were all fetched after the latest ``snoop_ack``, the latest completed ``FLUSH`` write and the end of the latest core reset. After each of these events it must be set on the first such group with ``build_start``, because the cache builds nothing until that group arrives. The fetch unit therefore needs to see ``snoop_ack``, the completion of each ``FLUSH`` write and the core reset.
  - A path whose miss came with ``uop_busy`` set is decoded for the core as usual but not sent for building, because its line may already be cached.

  The block cannot check any of these rules, because a micro-op carries no instruction length and no fetch time.

The L2
  The snoop port uses a valid and ready handshake. ``snoop_valid``, ``snoop_kind`` and ``snoop_ppn`` must stay stable until ``snoop_ready`` is high, and each accepted request gets exactly one ``snoop_ack``, at most 10 cycles after acceptance. ``snoop_ready`` can stay low for up to 260 cycles behind a 2 MB remap and is low during a core reset. A request accepted just before a core reset is acknowledged in the first cycle of the reset. Lookups accepted before an acknowledge may still hit lines of the snooped page, and only lookups driven in the acknowledge cycle or later are sure to miss them.

The APB bridge
  The APB port inserts wait states with ``apb_pready``. A ``FLUSH`` write completes only when every line is clear, and a ``CTRL`` write, a ``FLUSH`` write with bit 0 set or a counter read waits while the core domain is in reset. Every access to an unmapped offset ends with ``apb_pslverr`` set.

Flat timing
-----------

Sign-off times each level on its own, the top with the bank's timing model. The project's flat check times the top with the four banks' netlists and parasitics in place, and checks the clock tree through both levels. It runs with ``make check-flat-timing`` after ``make signoff`` and reads the sign-off runs' netlists and parasitics. The chip can repeat it with the hand-off files, one corner a session:

1. Read the kit's technology and cell LEF and the LEF of the four SRAM types, then the cell Liberty of the corner (SS or FF) and the kit's SRAM Liberty. The bank's own timing model is not read.
2. Read the bank netlist and the top netlist, and link the top with its hierarchy kept, so that each bank instance takes its own parasitics.
3. Read the top's SPEF, then the bank's SPEF once for each of ``u_bank0`` to ``u_bank3`` under that instance's path. Stop if a driver with loads has no parasitics. Drivers without loads (unused inputs and carry outputs) are allowed.
4. Read the top's ``func`` constraints and propagate the clocks. The bank's SRAMs get the same 0.90 and 1.10 cell derates as the top's, since their views are typical only.
5. Report the worst setup slack and the worst hold slack.
6. Take the clock arrival at every edge-triggered register on ``clk`` in both levels, clock gates and SRAMs excepted, as the middle of its early and late arrival. The latest is the insertion delay, and the latest less the earliest is the skew.

The check passes when both slacks are at least 0 and the insertion delay and skew are within 595 ps and 100 ps. Its figures for commit 21408dd stand in the README under "Targets and results". Flat timing gives the design its thinnest setup margin, because it sees the bank registers at their routed clock arrival rather than through the bank's timing model.

937.5 MHz speed grade
---------------------

Release 2.1 is the speed grade at 937.5 MHz for the performance variant of the core (Specification, "937.5 MHz speed grade"). It is built from the same RTL as release 1.2, and every port behaves as in release 1.2, cycle for cycle. The outline, the bank placements, the top's signal pin shapes and the die area are release 1.x's in both grades, so the chip floorplan takes either grade, and ``make signoff-all`` compares the two tops' signal pins and sizes. The top's grid and its M9 pins are release 1.x's (see Power). The files of a hand-off set keep their names in both grades, so a set is known by its folder and its manifest.

``clk`` has a period of 1,066.6 ps in mode ``func`` (937.5 MHz, rounded down) and 10 ns in mode ``shift``. ``apb_clk``, the uncertainties and the limits of 595 ps insertion delay and 100 ps skew through both levels are as in Clocks, so the predictor's and the decoders' trees must bring their port registers into the block's window as before.

Budgets
~~~~~~~

The budgets count from the mean clock arrival at the port registers, with the same driving cell, load and minimum external delay of 0 ps as at 800 MHz, and mode ``shift`` keeps the functional figures. The predictor's and the decoders' budgets keep their share of the period. The snoop budget stays 680 ps, because most of the L2's path is wire, and the block's own side of it shrinks to 346.6 ps. The bounds on ``rst_n`` and on the crossings are one core period of the grade.

====================================================  =========  ===========  =======================
Ports and paths                                       Direction  800 MHz      937.5 MHz
====================================================  =========  ===========  =======================
``fetch_*``                                           input      560 ps       477.8 ps (44.8%)
``build_*``                                           input      625 ps       533.3 ps (50.0%)
``uop_*``                                             output     500 ps       426.6 ps (40.0%)
``snoop_valid``, ``snoop_kind``, ``snoop_ppn``        input      680 ps       680 ps
``snoop_ready``, ``snoop_ack``                        output     680 ps       680 ps
``apb_*`` except ``apb_clk``                          both       4 ns         4 ns
``scan_in``, ``scan_out``                             both       500 ps       500 ps
``rst_n`` to its synchroniser                         input      1,250 ps     1,066.6 ps
``apb_rst_n`` to its synchroniser                     input      10 ns        10 ns
paths between ``clk`` and ``apb_clk``, either way     crossing   1,250 ps     1,066.6 ps
scan ports to and from the APB domain's chain         crossing   1,250 ps     5 ns
====================================================  =========  ===========  =======================

The last four rows are maximum delays with the clock latency ignored. The APB domain's chain takes its scan input from a port timed against ``clk`` and gives its output to one. Those paths carry data only while shifting, when the tester drives both clocks at 100 MHz, so the grade bounds them by half the shift period. At 1,066.6 ps the core's bound left the path from ``scan_in[31]`` 57 ps short, since the port's 500 ps budget counts from the mean clock arrival of about 510 ps. The reset bounds cover the wire to the first stage of the synchroniser (see Resets), and the crossing bound covers the wire and gate delay of every path between the two domains, so that the data that the APB handshake holds settles before its synchronised request. For example, the predictor's outputs must arrive within 477.8 ps of the clock, and the decoders have 426.6 ps from the ``uop_`` pins to their registers.

IR drop
~~~~~~~

The static IR-drop limit of 2.5% per rail is shared out as 0.8% in a bank and 1.7% at the top, against 1.0% and 1.5% at 800 MHz. The top takes more because its drop grows with the clock and with the SLVT cells and upsizing of closure, while a bank's stays near 0.5% (Specification, "937.5 MHz speed grade"). The drop is measured from the block's M9 pins, as before, so the chip's own drop up to them is the chip's to budget. The analysis uses the specified SRAM power scaled to 937.5 MHz, so every drop figure of the grade is an estimate.

The grade uses SLVT combinational cells, at most 35% of the instances, so its ``LEVEL.vt_mix.txt`` shows an SLVT share and its leakage is higher than the 800 MHz grade's.

Building the grade and its hand-off set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade builds in its own tree, ``build/g938``, from the same sources as release 1.2. ``make signoff-938`` builds both levels to GDS and views, signs off ``uoc_bank_938`` and then ``uoc_top_938``, and runs the project's checks on the grade's layouts. ``make signoff-all`` builds both grades and signs them off side by side, and then compares the two tops' signal pins and sizes. ``make handoff-938`` then writes the grade's set into ``build/g938/handoff``, from the stage that its sign-off reads (``build/g938/LEVEL/6_1_eco.*``), with the same files, manifest and checks as the set under Hand-off set. The 800 MHz set stays with ``make handoff`` in ``build/handoff``. As for release 1.2, ``make signoff-938`` must pass on a commit before its hand-off set is used.

The grade's set also holds the spare lists, ``spares_uoc_bank.txt`` and ``spares_uoc_top.txt``, which give every spare cell with its master and place. A later metal-only ECO on the integrated block draws its cells from them. The spares are counted in each level's cells and Vt mix, and each spare flop is clocked from the tree and sits on a scan chain, so the chains shift as described in Scan. Every chain stays within 600 flops.
