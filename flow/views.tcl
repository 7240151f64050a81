# Hand-off views of the routed block at one corner: extracted SPEF and Liberty timing model, and
# at the first corner also the LEF abstract, the netlist and the SDC of each mode

read_db $::env(RESULTS_DIR)/final.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# Parasitics from the kit's extraction rules. OpenRCX reads the via resistance (ohm per cut)
# from the technology, which the kit's setRC.tcl gives only to the estimates.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/xmv_$corner.spef
read_spef $views/xmv_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# The model must not count the ports' driving cell into its arcs, or a top reads every
# arc about 25 ps slow and hold about that much too kind.
set_input_transition 0 [all_inputs]

write_timing_model -library_name xmv_$corner $views/xmv_$corner.lib

if {$::env(VIEW_FIRST)} {
    write_abstract_lef -bloat_occupied_layers $views/xmv.lef
    write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $views/xmv.v
    write_sdc -no_timestamp $views/xmv_func.sdc
    read_sdc $::env(SDC_SHIFT)
    write_sdc -no_timestamp $views/xmv_shift.sdc
}
