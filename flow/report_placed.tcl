# Placed design reports

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set output $::env(PNR_DIR)

# Write the layout and netlist
write_def $output/placed.def
write_verilog -remove_cells {TAPCELL*} $output/placed.v

# Time the slow corner on placement wires
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout} -digits 1 > $output/placed_setup_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 > $output/placed_setup_slow_ends.rpt
report_checks -path_delay max -corner slow -from [all_registers] -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout} -digits 1 > $output/placed_setup_slow_registers.rpt

# Summarize
report_checks -path_delay max -corner slow -format summary -group_path_count 1 -digits 1
report_checks -path_delay max -corner slow -from [all_registers] -format summary -group_path_count 3 -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
