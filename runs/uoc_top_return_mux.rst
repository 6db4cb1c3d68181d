Top: placing the two levels of the return mux
=============================================

The spine south of the north banks can only carry the response buses if the
first OR level of each bank pair sits beside that pair's response pins, so
that one merged bus per pair runs down to the output register. The first
synthesis of the complete top did not keep that structure. Every response bit
of every bank went to a single four-input gate:

.. code-block:: text

   u_bank0 resp_data[0] -> _18726_ OR4x1_ASAP7_75t_R pin C
   u_bank2 resp_data[0] -> _18726_ OR4x1_ASAP7_75t_R pin B
   u_bank0..3: 768 loads each, all OR4x1

With that netlist all four 768-bit buses would have to reach the output
register. The pair module now keeps its border in synthesis, and each bank
bit drives an OR2 of its pair.

A run then fenced each pair's OR cells into a 24 um strip down the middle of
the spine over the span of its response pins, with repair kept off them (run
``uoc_top_or_fenced``). On the same netlist a plain placement (run
``uoc_top_place``) did better. The placer puts the north OR2s beside the north
pins without help (nine in ten of them at y = 143 to 191 um, where the pins
span 142 to 198 um). Repair merges the south level with the second one into
OR3 and OR4 gates, and 753 of the 768 stand beside the south pins, below y =
62 um. The fences only took the middle of the spine from every other cell,
which crowded the queue:

===============================================  ===============  ===============
Same netlist, slow corner, ideal clocks          OR cells fenced  no fences
===============================================  ===============  ===============
setup WNS after global placement (ps)            -62.1            -61.7
setup TNS after global placement (ps)            -5,103           -77.6
setup WNS after repair and legalisation (ps)     +131.9           +111.5
gcell edges over the adjusted capacity           83               12
nets across y = 70 um (queue, south row)         2,192            2,024
nets across y = 30 um (south response pins)      1,214            1,164
===============================================  ===============  ===============

The net counts cover nets between cells and ports, so they leave out the
wires from the bank pins into the spine.

A further run held the output register in an 11 um band at the south edge. The
scan swap replaces every flop with a new instance that leaves the band's
group, so the flops were placed just above the band and their inverters and OR
gates inside it, and the global route overflowed. With the swap made to keep
the group (in an uncommitted copy of the swap script), the register stood at y
= 3.5 to 9.2 um, but every merged bus and the build port then crossed one line
above it:

.. code-block:: text

   [INFO GRT-9010] 244 gcell edges exceed the adjusted capacity by 261 tracks; all have free tracks.
   ('Vertical', 10) 214

That run was made on the earlier netlist and floorplan, where the same setup
without the band gave 63 edges. The register is therefore left to the placer,
which spreads it between y = 6 and 39 um next to the south OR gates.

The floorplan holds no names of the return mux. Not checked: the structure
after the clock tree and routing repairs, which may merge more of the two
levels.
