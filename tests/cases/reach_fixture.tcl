# Copy of a database with spares, less one island: REACH_FIXTURE_ISLAND, or else the island of
# the reach report REACH_FIXTURE_REPORT that the most cells reach alone. The spare reach check
# must fail on it.
read_db $::env(REACH_FIXTURE_DB)
set block [ord::get_db_block]

if {[info exists ::env(REACH_FIXTURE_ISLAND)] && $::env(REACH_FIXTURE_ISLAND) ne ""} {
    set island $::env(REACH_FIXTURE_ISLAND)
} else {
    set stream [open $::env(REACH_FIXTURE_REPORT)]
    set island ""
    set most 0
    foreach line [split [read $stream] \n] {
        set row {^([if][0-9]+) +(?:standard|fast) +\S+ +\S+ +[0-9]+ +\S+ +([0-9]+) }
        if {[regexp $row $line -> name alone] && $alone > $most} {
            set island $name
            set most $alone
        }
    }
    close $stream
    if {$island eq ""} {
        error "reach_fixture: no island of $::env(REACH_FIXTURE_REPORT) is the only one within reach of a\
            cell, so none can be taken out to fail the check"
    }
    puts "reach_fixture: $most cells reach island $island alone"
}

# the island's cells, and the nets that only they use
set cells {}
set nets {}
foreach inst [$block getInsts] {
    if {[string match spare_${island}_* [$inst getName]]} {
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
}
if {[llength $cells] == 0} {
    error "reach_fixture: no cell of island $island in $::env(REACH_FIXTURE_DB)"
}
# The spares and their tie nets are do-not-touch, which odb keeps from being destroyed.
foreach net $nets {
    $net setDoNotTouch 0
}
foreach inst $cells {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
set removed_nets 0
foreach net $nets {
    if {[$net getSigType] ni {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}

write_db $::env(REACH_FIXTURE_OUT)
puts "reach_fixture: island $island taken out ([llength $cells] cells, $removed_nets nets),\
    written to $::env(REACH_FIXTURE_OUT)"
