# Hulun-XMV filler cells and the final database

set input_db $::env(RESULTS_DIR)/route.odb
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# every row filled, then the supply pins of the new cells joined
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] \
    $::env(RESULTS_DIR)/final.v
write_sdc $::env(RESULTS_DIR)/final.sdc
