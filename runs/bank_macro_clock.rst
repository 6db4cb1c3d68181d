Bank: clocking the SRAMs with the registers
===========================================

The six SRAMs need 50 ps of hold on every input, and the approved list has no
delay cells, so each hold miss at a macro pin costs buffers. How the macros
hang on the clock tree sets how many.

With the macro clock pins left on the clock net, the tree builder took them
as ordinary sinks, and they came out about 20 ps after the registers that
feed them (clock arrival 956 to 964 ps at the macros against 938 to 940 ps at
the response registers, with the port's source latency included). Hold repair
then put 2,454 buffers in.

A first fix took the clock pins off the net before the tree and joined each
to the nearest ungated leaf net afterwards. The data macros stand 50 to 116 um
from the nearest leaf driver, because the registers sit near the east pins,
and the unbuffered wire put 718 ps on the macro clock. Hold missed by 363 ps.

The fix gives each SRAM a BUFx4 of its own beside its clock pin, fed from the
nearest ungated buffer of any level of the tree:

.. code-block:: text

   macro u_backptr.u_links.u_macro hangs on clkbuf_leaf_21_clk, 18.2 um away
   macro u_data.g_macro\[0\].u_data.u_macro hangs on clkbuf_leaf_1_clk, 77.8 um away
   macro u_tag.u_tags.u_macro hangs on clkbuf_0_clk, 9.0 um away

The two columns are the runs ``bank_macro_sinks`` and ``bank_macro_hung``.

=========================  ==================  ===============================
After clock tree repair    macros as sinks     own buffer from nearest tree cell
=========================  ==================  ===============================
hold buffers               2,454               1,173
setup WNS, slow (ps)       +19.6               +34.6
hold WNS (ps)              +6.6                +4.0
cell and macro area (um2)  11,132              11,014
=========================  ==================  ===============================

The tag macro now hangs on the root buffer and is clocked early, which helps
hold at its inputs and costs setup on its address path, which still meets.
The tree's own figures are in ``tools/logs/bank_cts.txt``.

Not checked: the macro clock arrivals after routing and extraction, which
sign-off's clock check will report.
