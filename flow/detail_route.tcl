# Hulun-XMV detailed route

set input_db $::env(RESULTS_DIR)/grt.odb
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
    error "detail_route: $::env(RESULTS_DIR)/grt.odb has no global route"
}

# The R2 route left 12 M4 spacing violations from its sixth iteration on and cleared none
# of them in six more (runs/route.rst), so the search stops after iteration 7; a report is
# written after every iteration, so that a stopped run still shows what is left.
detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt -output_maze $::env(BUILD_DIR)/maze.log \
    -droute_end_iter 8 -drc_report_iter_step 1 -verbose 1
write_db $::env(RESULTS_DIR)/route.odb

