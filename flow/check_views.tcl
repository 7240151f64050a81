# Flat timing of the final database at one corner, at the ports that check_views.py compares
# with the timing model

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# write_timing_model times the block without derates and with an ideal edge at every input,
# so the func constraints are read here without their derates and port drivers at first. The
# input loads stay, as they change nothing behind an ideal edge and a load set after the first
# timing would need the SPEF read again. The drivers are put back for a second pass, which
# shows what the specification's port driver adds.
set sdc_in [open $::env(SDC_FUNC)]
set sdc_lines [split [read $sdc_in] \n]
close $sdc_in
set drivers [lsearch -all -inline -regexp $sdc_lines {^\s*set_driving_cell\s}]
set kept [lsearch -all -inline -not -regexp $sdc_lines {^\s*(set_driving_cell|set_timing_derate)\s}]
if {![llength $drivers] || [llength $kept] + [llength $drivers] == [llength $sdc_lines]} {
    error "check_views: $::env(SDC_FUNC) sets no port driver or no derate on lines of their own"
}
set flat_out [file tempfile flat_sdc xmv_flat.sdc]
puts $flat_out [join $kept \n]
close $flat_out

set ::clock_tree_built 1
read_sdc $flat_sdc
file delete $flat_sdc
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]

set report $::env(CHECK_REPORT)
set out [open $report w]
puts $out "corner $::env(CHECK_CORNER)"
close $out

# Each section holds the paths that OpenSTA reports as JSON. Inputs get the worst path to every
# register that they reach, and outputs every path that reaches them.
proc report_ports {pass} {
    set report $::env(CHECK_REPORT)
    foreach name $::env(CHECK_PORTS) {
        set port [get_ports $name]
        if {[llength $port] != 1} {
            error "check_views: no port $name"
        }
        set direction [get_property $port direction]
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                foreach {check side} {setup max hold min} {
                    set out [open $report a]
                    puts $out "section $pass $name $check $edge"
                    close $out
                    report_checks -${edge}_from $port -path_delay $side -group_path_count 100000 \
                        -endpoint_path_count 1 -format json >> $report
                }
            } else {
                set load [expr {[sta::port_ext_wire_cap $port max] + [sta::port_ext_pin_cap $port max]}]
                set out [open $report a]
                puts $out "section $pass $name clock_to_output $edge load [expr {$load * 1e15}]"
                close $out
                report_checks -${edge}_to $port -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 100000 -format json >> $report
            }
        }
    }
}

report_ports ideal
foreach line $drivers {
    eval $line
}
report_ports driven

set out [open $report a]
puts $out "end"
close $out
