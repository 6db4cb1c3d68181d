# Setup and hold repair on the extracted wires of a routed level, for a level
# whose settings give a routed hold margin. The router's command routes and
# extracts again after each round and undoes a round that loses.
if {[info exists routed_hold_margin]} {
  define_process_corner -ext_model_index 0 X
  repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}
