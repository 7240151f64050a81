# Session setup shared by the stages: views by corner, the design, constraints and parasitic estimates

# physical views
if {[info exists input_db]} {
    read_db $input_db
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

# Liberty by corner. The first file read sets the SDC units, so standard cells (ps, fF) come first.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(DRIVER_LIB_SLOW)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(DRIVER_LIB_FAST)] {
    read_liberty -corner fast $lib
}

# netlist
if {![info exists input_db]} {
    read_verilog $input_netlist
    link_design $::env(DESIGN_NAME)
}

# The flow times the functional constraints with scan_en left free, so that the shift paths
# from QN to SI get hold repair too. At sign-off both modes hold scan_en constant by case
# analysis (0 in func, 1 in shift), so no mode times a path from it, and the flow leaves out
# its setup as well.
# The constraints are read again once the clock tree is built.
proc flow_constraints {} {
    read_sdc $::env(SDC_FUNC)
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}
flow_constraints

# parasitic estimates; the kit leaves M8 and M9 without resistance
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cells the flow must not use; the RVT buffer is only the ports' driver model
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use *_ASAP7_75t_R

set_thread_count $::env(NUM_CORES)
