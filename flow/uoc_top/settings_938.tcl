# uoc_top settings of the 937.5 MHz speed grade, over the level's own

# Spare cells
# The pool is about 3% of the logic of the routed level, which holds half as
# many cells again as the placed one (port, repair, clock and hold buffers),
# in clusters of 24 gates and a scan flop. The builder and the sequencer get 11
# of the 33 clusters. The APB registers stand along the east channel, away
# from the spine, and get two of their own, and the rest spread over the spine
# about 35 um apart.
set spare_share 0.03
set spare_growth 1.5
set spare_focus {u_line_ctl.u_builder.* 7 u_line_ctl.u_sequencer.* 4 u_apb_regs.* 2}
set spare_tile 5.0
set spare_mix {
  INVx1_ASAP7_75t_R 12 BUFx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
  XNOR2x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_clock clk
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_loads 4

# Finishing
# SLVT cells sit on their own implant, so the rows next to them take SLVT fill.
foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  lappend fill_cells ${cell}_ASAP7_75t_SL
}
