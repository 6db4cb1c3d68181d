Bank: GDS merge and the SRAM abstracts
======================================

The first GDS of the routed bank failed sign-off's DRC with 112 markers of one
rule, in the 45 windows that the deck sampled:

.. code-block:: text

   fail rule/M4.S.2: 112 of 'Min. horizontal spacing between M4 : 40nm'
     at (82.13, 113.44) in uoc_bank, (82.10, 113.44) in uoc_bank, ...

All lay on the pin edges of the data macros (x = 33.4, 67.0 and 82.1 um).
Each marker stood between a signal pin of a macro (x = 82.080 to 82.104 um)
and the M4 supply rail of the same macro, which its LEF starts 24 nm further
in. The merge had drawn the SRAMs' LEF pins into their cells, because the
fake SRAMs have no layout of their own, so the deck judged a LEF abstract as
if it were drawn metal. The routed wires themselves were clean.

The merge now takes every macro and standard cell as a foreign cell and draws
no LEF geometry. The standard cells get their layout from the kit's GDS, and
the SRAMs stay empty, which sign-off takes as black boxes with their LEF pins.
The two columns below are the runs ``bank_gds_lef_pins`` and ``bank_gds`` of
the runs table.

==========================  ==============  ==============
Sign-off decks              LEF pins drawn  macros empty
==========================  ==============  ==============
DRC, M4.S.2 markers         112             0
DRC                         fail            pass
LVS (pin trace)             pass            pass
==========================  ==============  ==============

Not checked: the deck ran on 45 of 221 windows each time, so the rest of the
die was not seen. Markers of the ten rules that stock blocks also break were
left out by sign-off, as it does for every block.
