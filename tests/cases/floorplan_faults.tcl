# Damaged copy of the placed block: one macro turned by 90 degrees over the rows beside it, clk moved
# to the south edge, one plain flop added and scan chain 3 cut at its first flop. check_floorplan
# must fail on it.
read_db $::env(RESULTS_DIR)/place.odb
set block [ord::get_db_block]

set macro ""
foreach inst [$block getInsts] {
    if {$macro eq "" && [[$inst getMaster] isBlock]} {
        set macro $inst
    }
}
$macro setPlacementStatus PLACED
$macro setOrient R90

set die [$block getDieArea]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$clock_pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $clock_pin $layer [$die xCenter] [$die yMin] [expr {[$die xCenter] + 24}] [expr {[$die yMin] + 400}]

set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] plain_flop]
$flop setLocation [$die xCenter] [$die yCenter]
$flop setPlacementStatus PLACED

set chain_nets [list [[$block findBTerm "scan_in\[3\]"] getNet]]
while {[llength $chain_nets]} {
    set chain_nets [lassign $chain_nets net]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
        } elseif {[[$iterm getMTerm] getName] eq "A"} {
            lappend chain_nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}

write_db $::env(BUILD_DIR)/floorplan_faults.odb
