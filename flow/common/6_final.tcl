# Fill, the final database and its parasitics

source flow/common/setup.tcl

filler_placement $fill_cells
check_placement

# Extraction drops the router's patches, so the design is written first.
save_stage
extract_routed
report_stage
report_clock_skew
