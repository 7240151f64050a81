# Global route of a copy of the placed block, and its cells, rows, macros and gcell usage as tables

set maps_work $::env(MAPS_WORK)
set input_db $maps_work/place.odb
source flow/load.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# global route, with the placement's layers and adjustment
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
# The extra iterations stop at 10. Before scan stitching and the buffering of scan_en, the SI tie
# net and the scan enable each reach about 12,600 pins, and the 13th iteration ran for about 5 minutes.
global_route -congestion_iterations 10 -verbose -allow_congestion -congestion_report_file $maps_work/congestion.rpt

# outline, rows and instances
set core [$block getCoreArea]
set file [open $maps_work/layout.txt w]
puts $file "dbu $dbu"
puts $file "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $file "halo [expr {round($::env(MACRO_HALO) * $dbu)}]"
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $file "row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $file "macro [$inst getName] [$master getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    } else {
        puts $file "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $file

# Usage and capacity per gcell, summed over the routing layers of each direction. The router
# leaves them in the block's gcell grid after global_route.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "region_maps: no gcell grid after global_route"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
set in_range 0
foreach layer [$tech getLayers] {
    if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
        set in_range 1
    }
    if {$in_range && [$layer getType] eq "ROUTING"} {
        lappend layers $layer
    }
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
        break
    }
}
set file [open $maps_work/gcells.txt w]
puts $file "layers [lmap layer $layers {list [$layer getName] [$layer getDirection]}]"
puts $file "grid_x $grid_x"
puts $file "grid_y $grid_y"
for {set ix 0} {$ix < [llength $grid_x]} {incr ix} {
    for {set iy 0} {$iy < [llength $grid_y]} {incr iy} {
        set line "gcell $ix $iy"
        foreach layer $layers {
            append line " [$grid getCapacity $layer $ix $iy] [$grid getUsage $layer $ix $iy]"
        }
        puts $file $line
    }
}
close $file
puts "region_maps: [llength $grid_x] by [llength $grid_y] gcells over [llength $layers] layers written"
