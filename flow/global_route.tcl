# Hulun-XMV global route, then repair with the routed estimates

set input_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# The run goes on past overflow so that its congestion can be read; the stage then fails.
pin_access
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $::env(BUILD_DIR)/congestion.rpt

estimate_parasitics -global_routing
puts "global_route: before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# electrical repair, then setup and hold, each followed by an incremental route
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20

# Setup repair removes buffers and hold repair adds weak ones, which left a few long wires over
# the slew limit, so the electrical repair runs once more.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(BUILD_DIR)/congestion_repaired.rpt

check_placement -verbose
write_db $::env(RESULTS_DIR)/grt.odb

estimate_parasitics -global_routing
puts "global_route: after repair"
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
