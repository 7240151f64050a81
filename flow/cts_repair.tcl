# Hulun-XMV timing repair on the built clock trees

set input_db $::env(RESULTS_DIR)/cts_tree.odb
set ::clock_tree_built 1
source flow/load.tcl
source flow/clock_slew.tcl
set tag $::env(PRIMARY_VT_TAG)
set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# Port budgets count from the built tree, which the constraints read in load.tcl measure.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock drivers are sized up until the estimated slew at every clock pin meets the target at
# the slow corner, and long leaves are split.
repair_clock_slew $::env(CTS_SLEW_TARGET) {estimate_parasitics -placement} 1
estimate_parasitics -placement

# Port budgets count from the mean clock arrival, and port registers must stay within 50 ps of
# it at every corner. A leaf whose port registers arrive more than the target later than the
# mean at the slow corner has its driver and the driver above it sized up one step. One whose
# port registers arrive that much earlier gets a buffer in front of its driver. A round that
# leaves the worst port register further from the mean is undone, and the balance stops there.
# Moving late leaves up a level instead overloaded the nets above them.
source flow/port_registers.tcl
proc cts_on_clk {pin} {
    return [expr {[lsearch [get_full_name [get_property $pin clocks]] clk] >= 0}]
}
set port_pins {}
foreach pin [concat $capture $launch] {
    if {[cts_on_clk $pin]} {
        lappend port_pins $pin
    }
}

proc cts_port_offsets {port_pins} {
    estimate_parasitics -placement
    sta::find_delays
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[cts_on_clk $pin]} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    set mean [expr {$total / $count}]
    set leaves {}
    foreach pin $port_pins {
        dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] \
            [expr {[get_property $pin arrival_max_rise] - $mean}]
    }
    return [list $mean $leaves]
}

set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_$tag]
set ladder [lmap size {4 8 12 16f 24} {[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$tag}]
set inserted 0
set best -1
set undo {}
foreach round {1 2 3 4} {
    lassign [cts_port_offsets $port_pins] mean leaves
    set late {}
    set early {}
    set worst 0.0
    dict for {name offsets} $leaves {
        set high [tcl::mathfunc::max {*}$offsets]
        set low [tcl::mathfunc::min {*}$offsets]
        set worst [expr {max($worst, $high, -$low)}]
        if {$high > $::env(PORT_SKEW_TARGET)} {
            lappend late $name
        } elseif {$low < -$::env(PORT_SKEW_TARGET)} {
            lappend early $name
        }
    }
    puts [format "cts: round %d, mean arrival of clk %.1f ps, port registers within %.1f ps, %d leaves late and %d early" \
        $round $mean $worst [llength $late] [llength $early]]
    if {$best >= 0 && $worst >= $best} {
        foreach change $undo {
            lassign $change kind inst master
            if {$kind eq "size"} {
                $inst swapMaster $master
            } else {
                lassign $master driver parent net
                [$driver findITerm A] disconnect
                [$driver findITerm A] connect $parent
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
        }
        puts "cts: round $round undone"
        break
    }
    set best $worst
    set undo {}
    if {![llength $late] && ![llength $early]} {
        break
    }
    set sized {}
    foreach name $late {
        set driver [[cts_driver [$block findNet $name]] getInst]
        foreach level {leaf above} {
            set step [lsearch $ladder [$driver getMaster]]
            if {$step >= 0 && $step < [llength $ladder] - 1 && ![dict exists $sized [$driver getName]]} {
                lappend undo [list size $driver [$driver getMaster]]
                $driver swapMaster [lindex $ladder [expr {$step + 1}]]
                dict set sized [$driver getName] 1
            }
            set above [cts_driver [[$driver findITerm A] getNet]]
            if {$above eq "" || ![string match BUF* [[[$above getInst] getMaster] getName]]} {
                break
            }
            set driver [$above getInst]
        }
    }
    foreach name $early {
        set driver [[cts_driver [$block findNet $name]] getInst]
        set parent [[$driver findITerm A] getNet]
        set buffer [odb::dbInst_create $block $delay_buffer clkbuf_port_$inserted]
        set net [odb::dbNet_create $block clknet_port_$inserted]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $net
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        lappend undo [list buffer $buffer [list $driver $parent $net]]
        incr inserted
    }
    puts "cts: [dict size $sized] drivers sized up for late leaves, [llength $early] buffers for early ones"
}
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
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 10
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
