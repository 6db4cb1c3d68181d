# Abstract and timing view of a block, for one corner

source flow/common/setup.tcl

read_spef -corner $::env(VIEW_CORNER) $::env(VIEW_SPEF)
write_timing_model -corner $::env(VIEW_CORNER) -library_name ${level}_$::env(VIEW_CORNER) \
  $::env(VIEW_DIR)/${level}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$level.lef
}
