# Hulun-XMV detailed route, filler cells and the final database

set input_db $::env(RESULTS_DIR)/grt.odb
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
    error "detail_route: $::env(RESULTS_DIR)/grt.odb has no global route"
}

detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt -output_maze $::env(BUILD_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1

# every row filled, then the supply pins of the new cells joined
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] \
    $::env(RESULTS_DIR)/final.v
write_sdc $::env(RESULTS_DIR)/final.sdc
