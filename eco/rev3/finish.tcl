# Hulun-XMV revision 3: filler cells back, final database, netlist and timing

set input_db $::env(ECO_DIR)/route.odb
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(ECO_RESULTS)

# start fill back, then the gaps
# A filler cell of the start returns under its own name wherever no new cell stands. The new
# cells are indexed by their row, so that each filler cell is compared with its own row's.
set restored 0
set given_way 0
set new_rows {}
foreach inst [$block getInsts] {
    if {[string match eco_rev3_* [$inst getName]] || [string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend new_rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set listing [open $::env(ECO_DIR)/start_fill.txt]
while {[gets $listing line] >= 0} {
    lassign $line name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $new_rows $y]} {
        foreach interval [dict get $new_rows $y] {
            lassign $interval bx bx_max
            if {$x < $bx_max && $bx < $x_max} {
                set free 0
                break
            }
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    } else {
        incr given_way
    }
}
close $listing
puts "eco: $restored filler cells restored, $given_way gave way to new cells"
filler_placement -prefix ECO3_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $out/final.v
write_sdc $out/final.sdc

# timing at extracted parasitics
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_DIR)/final.spef
read_spef -corner slow $::env(ECO_DIR)/final.spef
read_spef -corner fast $::env(ECO_DIR)/final.spef
puts "eco: after the change"
foreach endpoint [lmap bit {0 1 2 3 4 5 6 7} {string cat "ack_rdata\[$bit\]_reg/D"}] {
    report_checks -path_delay max -corner slow -to [get_pins $endpoint] -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner fast -to [get_pins $endpoint] -fields {slew cap fanout} -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
