# Clock trees at one corner: skew, insertion delay, and the clock arrival at every register on a port path

read_db $::env(CLOCK_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
set corner $::env(CLOCK_CORNER)

report_clock_skew -setup -digits 1
report_clock_latency -digits 1

# registers on port paths: those that an input reaches and those that reach an output, found
# through the combinational cells of the database
set block [ord::get_db_block]

proc is_register {inst} {
    return [string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]
}

proc is_stop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [string match ICG* [$master getName]]}]
}

proc clock_pin_of {inst} {
    set pin [get_pins -quiet [string map {[ \[ ] \]} [$inst getName]]/CLK]
    if {[llength $pin] != 1} {
        error "clock_report: no clock pin on [$inst getName]"
    }
    return $pin
}

set capture {}
set launch {}
set seen {}
set nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk hclk rst_n scan_en} && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
    }
}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
            lappend capture [clock_pin_of $inst]
        } elseif {![is_stop $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
}

set seen {}
set nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
    }
}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
            lappend launch [clock_pin_of $inst]
        } elseif {![is_stop $inst]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    lappend nets [$in getNet]
                }
            }
        }
    }
}

# mean arrival over every register, as port budgets count from it
set sums {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        continue
    }
    set clock [get_full_name [lindex $clocks 0]]
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    dict incr counts $clock
    dict set sums $clock [expr {[dict exists $sums $clock] ? [dict get $sums $clock] + $time : $time}]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "# clock arrival (ps) at the registers on port paths, corner $corner, written by flow/clock_report.tcl"
dict for {clock sum} $sums {
    puts $report [format "mean %s %.1f %d" $clock [expr {$sum / [dict get $counts $clock]}] [dict get $counts $clock]]
}
puts $report "# side clock min max pin"
foreach side {capture launch} {
    foreach pin [set $side] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            continue
        }
        set clock [get_full_name [lindex $clocks 0]]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        puts $report [format "%s %s %.1f %.1f %s" $side $clock $early $late [get_full_name $pin]]
    }
}
close $report
puts "clock_report: [llength $capture] capture and [llength $launch] launch registers on port paths at $corner"
