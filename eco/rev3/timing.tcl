# Hulun-XMV revision 3: timing of every path through the revision field's cells, at extracted
# parasitics

set input_db $::env(ECO_RESULTS)/final.odb
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_DIR)/final.spef
read_spef -corner fast $::env(ECO_DIR)/final.spef

# The change may not make any path through its cells miss. The script stops on a miss instead
# of repairing it, because a repair there would move or add cells after the route. The tie
# cells start no path; the spares drive nothing.
set outputs [get_pins {eco_rev3_word0/Y eco_rev3_other/Y eco_rev3_bit*/Y}]
if {[llength $outputs] != 10} {
    error "eco timing: [llength $outputs] outputs of the revision field's gates, not 10"
}
set margin [expr {[info exists ::env(ECO_TIMING_MARGIN)] ? $::env(ECO_TIMING_MARGIN) : 0.0}]
set misses 0
foreach {kind corner} {max slow min fast} {
    foreach pin $outputs {
        set paths [find_timing_paths -through $pin -path_delay $kind -corner $corner]
        # The word decode comes only from the hclk address registers, and the constraints time
        # that crossing for setup alone, so it has no hold path.
        if {[llength $paths] == 0 && $kind eq "min" && [get_full_name $pin] in {eco_rev3_word0/Y eco_rev3_other/Y}} {
            puts "eco timing: min fast no path through [get_full_name $pin], whose inputs cross from hclk"
            continue
        }
        if {[llength $paths] == 0} {
            error "eco timing: no $kind path through [get_full_name $pin]"
        }
        foreach path $paths {
            puts [format "eco timing: %s %s slack %.1f ps through %s, from %s to %s" $kind $corner \
                [get_property $path slack] [get_full_name $pin] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
        set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
        if {$slack < $margin} {
            incr misses
        }
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$misses} {
    error "eco timing: $misses checks through the new cells miss a margin of $margin ps"
}
