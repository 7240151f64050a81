# Standard spare islands on the placed block, for the spare reach check's self-test
set input_db $::env(REACH_FIXTURE_DB)
source flow/load.tcl
source eco/rev3/islands.tcl

rev3_rows_load
set islands [rev3_insert_islands $::rev3_standard_kinds i [rev3_cell_points] $::rev3_reach]
if {[llength $islands] == 0} {
    error "reach_islands: no island inserted"
}

write_db $::env(REACH_FIXTURE_OUT)
puts "reach_islands: [llength $islands] islands written to $::env(REACH_FIXTURE_OUT)"
