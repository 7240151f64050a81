# Hulun-XMV placement: timing-driven global placement, port buffers, electrical repair and legalization

set input_db $::env(RESULTS_DIR)/floorplan.odb
source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# The netlist's tie cells get one copy per load. The SI tie net keeps its single cell, because
# stitching replaces it.
set_dont_touch [get_nets scan_si_low]
repair_tie_fanout [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
repair_tie_fanout [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]

# store port registers beside their pins
source flow/store_region.tcl

# global placement
global_placement -timing_driven -routability_driven -skip_io -density $::env(PLACE_DENSITY) \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# scan chains by location, before any timing repair
unset_dont_touch [get_nets scan_si_low]
source flow/scan_stitch.tcl

# port buffers
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)

# Synthesis buffers each high-fanout net as a chain of fanout ten. Behind the queue's operand
# select that chain was ten buffers deep (198 loads), and the last loads missed setup in R5.
# Trees deeper than four levels below a cell's output are removed, so that the electrical
# repair rebuilds them from the placement.
proc buffer_tree {net depth} {
    set buffers {}
    set deepest $depth
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [buffer_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}]] below level
        lappend buffers [$inst getName] {*}$below
        set deepest [expr {max($deepest, $level)}]
    }
    return [list $buffers $deepest]
}

set deep_buffers {}
set deep_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    lassign [buffer_tree $net 0] buffers depth
    if {$depth > 4} {
        lappend deep_buffers {*}$buffers
        incr deep_nets
    }
}
puts "place: $deep_nets nets with buffer trees deeper than four levels, [llength $deep_buffers] buffers"
if {[llength $deep_buffers]} {
    remove_buffers {*}$deep_buffers
}

# slew, capacitance and fanout repair
repair_design

# Setup repair at the slow corner. The worst slack before it is kept in the log, since
# the RTL, not this step, is meant to close the long paths.
estimate_parasitics -placement
puts "place: before setup repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
repair_timing -setup -setup_margin 0 -max_passes 10

# legalization
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS_DIR)/place.odb
write_verilog $::env(RESULTS_DIR)/place.v
write_def $::env(RESULTS_DIR)/place.def

# Setup is judged at the slow corner, with ideal clocks until the tree is built.
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "place: the constraints leave timing unchecked"
}
