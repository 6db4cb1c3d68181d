# uoc_top settings of the 937.5 MHz speed grade, over the level's own

# Finishing
# SLVT cells sit on their own implant, so the rows next to them take SLVT fill.
foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
  lappend fill_cells ${cell}_ASAP7_75t_SL
}
