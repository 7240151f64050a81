# Hand-off views of the routed block at one corner: Liberty timing model, and at the first
# corner also the LEF abstract, the extracted SPEF, the netlist and the SDC of each mode

read_db $::env(RESULTS_DIR)/final.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# parasitics from the kit's extraction rules, with the supply layers' resistance of the grid
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# The model must not count the ports' driving cell into its arcs, or a top reads every
# arc about 25 ps slow and hold about that much too kind.
set_input_transition 0 [all_inputs]

write_timing_model -library_name xmv_$corner $views/xmv_$corner.lib

if {$::env(VIEW_FIRST)} {
    write_spef $views/xmv.spef
    write_abstract_lef -bloat_occupied_layers $views/xmv.lef
    write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $views/xmv.v
    write_sdc -no_timestamp $views/xmv_func.sdc
    read_sdc $::env(SDC_SHIFT)
    write_sdc -no_timestamp $views/xmv_shift.sdc
}
