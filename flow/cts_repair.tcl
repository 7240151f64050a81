# Hulun-XMV timing repair on the built clock trees

set input_db $::env(RESULTS_DIR)/cts_tree.odb
set ::clock_tree_built 1
source flow/load.tcl
set tag $::env(PRIMARY_VT_TAG)

# Port budgets count from the built tree, which the constraints read in load.tcl measure.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

puts "cts: before repair"
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/cts_unrepaired.odb

# Setup first, then hold at both corners with a margin for the routed parasitics. Hold repair
# may use the kit's delay cells, which the platform's list bars with the other *xp* cells.
repair_timing -setup -setup_margin 0 -max_passes 10
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_$tag]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40

set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/cts.odb
write_verilog $::env(RESULTS_DIR)/cts.v

estimate_parasitics -placement
puts "cts: after repair"
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
