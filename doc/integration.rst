Integration notes
=================

Kangasala-UOC is delivered as one hard block, ``uoc_top``, which contains four placed copies of the bank partition ``uoc_bank``. It sits between the branch predictor (north), the decoders (south) and the L2 (east), and the application processor carries it once in each of its eight cores. These notes are for the chip team that places it. How the block works is in the specification, and what is seen at its ports is in the Interface document.

Deliverables
------------

Every view is built by the Makefile from the repository and the installed tools, and none of them is committed. ``make handoff`` builds both layouts and copies the views below into ``build/handoff/``. It takes the constraints from the last sign-off run, so ``make signoff`` must have run first, and it stops if a file is missing.

=========  =======================================================  ================================================================
View       Files in ``build/handoff/``                              Contents
=========  =======================================================  ================================================================
GDS        ``6_final.gds``, ``uoc_bank.gds``                        the top merged with the banks and the macros, and the bank alone
DEF        ``6_final.def``                                          routed top, the bank placed four times
netlist    ``6_final.v``, ``uoc_bank.v``                            Verilog of each level with the scan chains stitched
SPEF       ``6_final.spef``, ``uoc_bank.spef``                      extracted parasitics of each level
LEF        ``uoc_bank.lef``                                         the bank's outline, pins, obstructions and power pins
Liberty    ``uoc_bank_slow.lib``, ``_typical.lib``, ``_fast.lib``   the bank's timing model at each corner
SDC        ``LEVEL.MODE.sdc``                                       the constraints of each level (``uoc_top``, ``uoc_bank``) and mode (``func``, ``shift``) as the last sign-off run read them
=========  =======================================================  ================================================================

The bank's LEF and Liberty serve flat timing and debug of the top. The routed bank's DEF stays under ``build/uoc_bank/`` and is not copied, and the hand-off has no abstract or timing model of the whole top yet. Two more deliverables stay in the repository: ``flow/cell_list.py``, which writes the approved cell list from the installed libraries, and the Vt mix of each level, which is in its sign-off report.

The slow corner is SS at 0.63 V and 100 C with 5% OCV, and the fast corner is FF. The macro views are the kit's typical-only views, derated by 10% at the other corners, so every figure that rests on them is an estimate.

Clocks and resets
-----------------

==============  ===============================================================================
Port            Requirement
==============  ===============================================================================
``clk``         core clock, 800 MHz functional, 100 MHz in scan shift
``apb_clk``     APB clock, 100 MHz, asynchronous to ``clk``
``rst_n``       core reset, active low, asynchronous to ``clk`` at the port
``apb_rst_n``   APB reset, active low, asynchronous to ``apb_clk`` at the port
==============  ===============================================================================

The ``clk`` pin is the root of the block's tree, at the north edge. Insertion delay from that pin to every register and macro is at most 595 ps and skew at most 100 ps, so the chip's tree can drive the pin as it drives the predictor's and the decoders' roots.

Both resets are synchronised inside their own domain and act synchronously, so the clocks must run while a reset is asserted. At power-up both resets must be asserted together, and ``rst_n`` must stay low until the APB reset has taken effect, at least three ``apb_clk`` edges with ``apb_rst_n`` low. Otherwise the core can leave reset while the APB side still holds a power-up request and act on it. Later, either domain can be reset alone, for at least two cycles of its own clock. The specification gives what each reset alone does and the first cycle in which each port accepts a request again.

Scan
----

The block has 32 scan chains, shifted at 100 MHz with ``scan_en`` high. Every clock gate is open while ``scan_en`` is high, and every flop is on a chain except the first stage of each synchroniser. Chains are stitched by the layout flow in placement order and hold at most 600 flops.

===============================  ======================  =================
Chains                           Ports                   Count
===============================  ======================  =================
bank ``i``, chain ``c``          ``scan_in[6*i+c]``,     24 (six a bank)
                                 ``scan_out[6*i+c]``
top, chain ``c``                 ``scan_in[24+c]``,      8
                                 ``scan_out[24+c]``
===============================  ======================  =================

The chain lengths of each build are reported with the netlist. In the first routed bank the six chains hold 482 or 483 flops each.

Pins and layers
---------------

Pins sit on the edge that faces the unit they connect to. Signal pins are on M4 to M7, and the block routes its signals on M2 to M7 over its whole area. M8 and M9 carry the block's power grid, so the chip has no routing layer over the block.

==========  =================================  ==================
Edge        Pins                               Neighbour
==========  =================================  ==================
north       ``fetch_``, ``clk``, ``rst_n``     branch predictor
south       ``uop_``, ``build_``               decoders
east        ``snoop_``, ``apb_``               L2 and APB bridge
west        ``scan_``                          scan controller
==========  =================================  ==================

The north and south pins are placed within the 80 um spine in the middle of those edges, and the east and west pins within the 11.93 um channel between the bank rows.

Power
-----

The block's power grid is on M8 and M9, and its ``VDD`` and ``VSS`` pins are the M9 straps. Inside, M7 straps join the grid to the banks' M6 straps. The block uses the whole static IR-drop limit of 2.5% per rail, 1.0% inside each bank and 1.5% at the top, measured from its M9 pins. The chip's own drop to those pins is not part of it and must be budgeted by the chip.

Port budgets
------------

Each budget is the part of the core cycle taken outside the block, counted from the mean clock arrival at the port registers.

=====================  ==========  ==============  ==========================================================
Interface              Direction   Budget          Meaning for the neighbour
=====================  ==========  ==============  ==========================================================
``fetch_``             input       560 ps          the predictor's outputs arrive within 560 ps of the clock
``build_``             input       625 ps          the decoders' outputs arrive within 625 ps
``uop_``               output      500 ps          the decoders have 500 ps from the pins to their registers
``snoop_``             input       680 ps          the L2's request arrives within 680 ps
``snoop_``             output      680 ps          the L2 has 680 ps for ``snoop_ready`` and ``snoop_ack``
``apb_``               both        4 ns            of the 10 ns APB cycle
=====================  ==========  ==============  ==========================================================

Every input is timed as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with 10 fF. Hold is checked with zero input and output delay.

What the neighbours must do
---------------------------

The predictor
  The fetch port has no ready signal. Every cycle with ``fetch_valid`` high is a lookup, and every lookup accepted outside reset gets exactly one response on ``uop_valid`` seven cycles later, in order. Lookups driven during a core reset, and until the first accepted cycle that the specification gives, get no response, so the predictor must not wait for them.

The decoders
  The build port has no ready signal either. A group is dropped when the build queue is full, while a snoop, remap or flush is in progress, during a core reset, and when ``CTRL.ENABLE`` is clear. A dropped group costs only hit rate, because the lookup of that block misses and the decoders build it again. A line is framed by ``build_start`` and ``build_last``. After a dropped group the builder takes nothing until a group with ``build_start``, so the decoders must set it on every group that begins at a lookup entry point and on every group after a redirect.

  The decoders also name both pages of a group whose bytes lie in two pages (``build_two_pages``, ``build_second_ppn``), mark with ``build_fresh`` the first group with ``build_start`` fetched after each ``snoop_ack``, each completed ``FLUSH`` write and each core reset, and send no groups for a path whose miss carried ``uop_busy``. The fetch unit therefore needs to see ``snoop_ack`` and the end of the ``FLUSH`` write. The rules are given in the Interface document, under Lookup and build rules. Without ``build_fresh`` the cache builds nothing after the first snoop.

The L2
  The snoop port uses a valid and ready handshake. Keep ``snoop_valid``, ``snoop_kind`` and ``snoop_ppn`` stable until ``snoop_ready`` is high, and expect exactly one ``snoop_ack`` for each accepted request, at most 10 cycles after acceptance. ``snoop_ready`` can stay low for up to 260 cycles behind a 2 MB remap and is low during a core reset. A request accepted just before a core reset is acknowledged in the first cycle of the reset. Lookups accepted before an acknowledge may still hit lines of the snooped page, and only lookups driven in the acknowledge cycle or later are sure to miss them.

The APB bridge
  The APB port inserts wait states with ``apb_pready``. A ``FLUSH`` write completes only when every line is clear, and a ``CTRL`` write, a ``FLUSH`` write of 1 or a counter read waits while the core domain is in reset. Every access to an unmapped offset ends with ``apb_pslverr`` set. After a reset of one domain alone, software writes ``CTRL`` again, because the APB register and the core's copy of ``ENABLE`` are each reset only with their own domain.
