Top: the clock tree
===================

The first clock stage of the top ran the frame's stock tree on the whole
``clk`` net, with the four bank clock pins among its 2,456 sinks. The tree
builder took each bank pin as a sink with the insertion delay of the bank's
timing model, clocked the bank pins first and the top's registers about
360 ps later:

.. code-block:: text

   [INFO CTS-0901]  Latency 170.0 - 551.6 ps, skew 381.6 ps, largest slew at a register 37.4 ps, wire 5650 um

The model's clock tree paths do not describe the bank's registers. At the slow
corner they run from 112 ps (the tag SRAM, which hangs on the bank's root
buffer) to 360 ps (the back-pointer SRAM), while the 2,900 registers sit
between 261 and 290 ps, 268 ps on average. A tree balanced against the model
would miss the bank registers either way.

The top now builds its clock as the data flow needs it
(``flow/uoc_top/clock.tcl``):

- a root buffer beside the ``clk`` pin at the north edge of the spine, and a
  trunk down the middle of the spine to a hub halfway between the north and
  south bank clock pins (y = 194 um);
- one buffer for each bank pair, in the spine between its two clock pins, so
  the four wires from the hub are equal;
- a buffer at the hub that feeds a separate tree for the top's 1,437 registers
  and clock gates, rooted at their centre. The trees behind the five clock
  gates are built first, so the spine tree sees each gate's own latency and
  balances the gated registers with the others;
- delay buffers ahead of whichever branch is early, until the top's registers
  meet the bank pins plus the bank's register latency. The bank's view step
  now writes that latency beside the timing views
  (``build/uoc_bank/uoc_bank_slow.latency``).

The trunk and pair buffers are BUFx12, the delay buffers BUFx2, all RVT and on
the approved list. On the first netlist the two branches came out balanced
without any delay buffer:

.. code-block:: text

   clock: trunk from (207.8, 269.1) to the hub at (205.8, 194.0), banks at y = 262.1 and 126.0, 1437 top sinks from (220.2, 97.3)
   clock: balanced: bank pins 189.3 ps (spread 0.9), bank registers 457.3, top registers 464.0 mean, 459.0 to 471.0

Both trees below were built on the same placement with the same settings and
measured the same way after the stage's repairs: the middle of the early and
late arrival at the slow corner, on placement estimates. The two columns are
the runs ``uoc_top_cts_stock`` and ``uoc_top_cts_trunk``.

================================================  ===============  =====================
After the clock stage                             stock tree       trunk and spine tree
================================================  ===============  =====================
bank clock pins (ps)                              160 to 170       183 to 188
bank registers, pin plus 268 ps (ps)              428 to 438       451 to 456
top registers (ps)                                526 to 535       445 to 460
top registers against bank registers, mean (ps)   +95              -1
hold buffers inserted (10 ps margin)              3,256            2,181
setup slack, sign-off view, slow (ps)             -71.3            +1.1
cell and macro area (um2)                         86,842           86,771
================================================  ===============  =====================

A delay buffer in front of the banks was first put in front of both pair
buffers, where it had to drive 136 um of trunk. Tried with a bank latency
file 58 ps below the real one, that single buffer added 118 ps to the bank
pins and overshot the balance by 88 ps. Each branch now leaves the hub through
a BUFx12 of its own, and delay buffers go in front of that buffer, beside it.
A trial with a latency 118 ps below the real one then took three buffers ahead
of the banks, and one 62 ps above took five ahead of the spine, both ending
within 10 ps of the balance. With the real bank latency and the later netlist of the
builder (1,542 top sinks), two buffers go ahead of the spine:

.. code-block:: text

   clock: tree built: bank pins 218.2 ps (spread 0.7), bank registers 486.2, top registers 434.7 mean, 428.4 to 442.9
   clock: 2 delay buffers ahead of the spine, 22.8 ps for the last
   clock: balanced: bank pins 217.5 ps (spread 0.7), bank registers 485.5, top registers 482.9 mean, 476.7 to 491.2

The worst setup path of both trees is the same one: ``scan_in[31]`` into the
scan input of an APB register. It is held to the ``clk`` to ``apb_clk`` bound of
1,250 ps, which ignores the capture clock but counts the input's reference
latency, so every picosecond of mean clock latency at the top comes off it.
The flow's own figures at this stage are lower still (-127.4 ps stock,
-53.5 ps with the trunk), because the flow also times ``scan_en`` into the
same registers, which sign-off holds by case analysis.

The balance is made on placement estimates. After routing and extraction the
top's tree came out faster than the bank branch: on the first netlist the
bank registers were clocked at 417.5 ps on average at the slow corner and the
top's at 395.0 ps (227.2 and 220.2 ps at the fast corner), and on the final
one at 447.8 and 428.1 ps. The 20 ps sit well inside the skew limit, so the
tree is not balanced again after routing.

Flat timing of the first routed top with four copies of the routed bank, from
the sign-off runs' netlists and parasitics (the final figures are in the route
record):

=================================  ===========  ===========
Flat timing                        slow         fast
=================================  ===========  ===========
setup slack (ps)                   +37.2        +320.4
hold slack (ps)                    +16.1        +8.5
clock insertion (ps)               445.0        249.3
clock skew (ps)                    60.8         42.0
top registers, mean latency (ps)   395.0        220.2
bank registers, mean latency (ps)  417.5        227.2
registers                          14,052       14,052
=================================  ===========  ===========

The latest register is in a bank (``u_bank3/u_fill.lower[100]``) and the
earliest at the top (``u_core_reset.bank_rst_n[1]``). Both limits (595 ps and
100 ps) are met.

The project's flat check does not run as committed. It stops on 107 drivers
without parasitics (unused inputs such as ``apb_pwdata[31:1]`` and
unconnected carry outputs, none with a load), counts the SRAM clock pins as
registers, and looks for the parasitics under corner names that sign-off does
not write. The figures above come from a copy under ``build/`` with those
three points changed. The slack of SRAM paths rests on typical-only views and
is an estimate.
