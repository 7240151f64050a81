# Clock trees at one corner: skew, insertion delay, and the clock arrival at every register on a port path

set spef $::env(CLOCK_SPEF)
if {$spef eq "" || ![file isfile $spef]} {
    error "clock_report: no SPEF at '$spef'; the report reads only the sign-off run's parasitics"
}

read_db $::env(CLOCK_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $spef
set corner $::env(CLOCK_CORNER)

report_clock_skew -setup -digits 1
report_clock_latency -digits 1

source flow/port_registers.tcl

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
puts $report "# clock arrival (ps) at the registers on port paths, corner $corner, parasitics $spef, written by flow/clock_report.tcl"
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
