# Hulun-XMV revision 3 on revision 2's routed block: spare cell islands, and the ID register's
# revision field from two tie nets, set to 0x03

set input_db $::env(ECO_START)
set ::clock_tree_built 1
source flow/load.tcl
source eco/rev3/islands.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# setup slack at SS of the start, from revision 2's extracted parasitics; it decides the fast
# islands below
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)

# filler cells out
# The start database is filled, and the new cells need free sites. The filler cells are put back
# under their own names after the route, except where a new cell now stands.
set fill_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $::env(FILL_CELLS) [$master getName]] >= 0} {
        lappend fill_cells [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $fill_cells] filler cells removed"
set listing [open $::env(ECO_DIR)/start_fill.txt w]
foreach cell $fill_cells {
    lassign $cell name master location orient
    puts $listing [list $name [$master getName] {*}$location $orient]
}
close $listing

# start state
proc eco_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] [eco_pins $net]
}
set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The incremental global route follows every connection change from here on.
global_route -start_incremental

# --- revision field ------------------------------------------------------------------------
# Revision 2 folded its revision into three gates: eco_rev2_select decodes register word 0
# (_16303_ and _16292_ both low), eco_rev2_bit0 clears bit 0 there and eco_rev2_bit1 sets bit 1.
# Revision 3 takes them out and puts, in the D cone of each of ack_rdata[7:0], an AO22 that
# passes the bit's revision input in word 0 and the start's read data elsewhere:
#     D = (word0 AND revision bit) OR (NOT word0 AND read data)
# The revision bit comes from revision_one or revision_zero, each with its own tie cell, so a
# later revision changes the field by moving bit inputs between the two nets, by wiring alone.
# Each edit first checks the connection that it expects, so that a start other than revision 2
# stops the script. No net takes the name of a cell, which the Verilog netlist cannot hold.
proc eco_iterm {pin} {
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
        error "eco: no instance [file dirname $pin]"
    }
    set iterm [$inst findITerm [file tail $pin]]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin"
    }
    return $iterm
}
proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}
proc eco_expect {pin net} {
    set now [[eco_iterm $pin] getNet]
    if {$now eq "NULL" || [$now getName] ne $net} {
        error "eco: $pin is not on $net, so the start is not revision 2"
    }
}

# revision 2's gates, and the read data that they took
eco_expect eco_rev2_select/A _16303_
eco_expect eco_rev2_select/B _16292_
eco_expect eco_rev2_select/Y eco_rev2_word0
eco_expect eco_rev2_bit0/A1 _16303_
eco_expect eco_rev2_bit0/A2 _16292_
eco_expect eco_rev2_bit0/B _13623_
eco_expect eco_rev2_bit0/Y eco_rev2_bit0_d
eco_expect eco_rev2_bit1/A _13622_
eco_expect eco_rev2_bit1/B eco_rev2_word0
eco_expect eco_rev2_bit1/Y eco_rev2_bit1_d
eco_expect hold9023/A eco_rev2_bit0_d
eco_expect hold8618/A eco_rev2_bit1_d
# The D input of each bit, behind its hold buffer where it has one: pin, read data net, and
# the flop's D net to be checked.
set bits {
    0 hold9023/A               _13623_ hold9023/Y               net9022
    1 hold8618/A               _13622_ hold8618/Y               net8617
    2 hold8415/A               _13621_ hold8415/Y               net8414
    3 {ack_rdata\[3\]_reg/D} _13620_ {ack_rdata\[3\]_reg/D} _13620_
    4 hold8613/A               _13619_ hold8613/Y               net8612
    5 hold9487/A               _13618_ hold9487/Y               net9486
    6 hold8292/A               _13617_ hold8292/Y               net8291
    7 hold8056/A               _13616_ hold8056/Y               net8055
}
foreach {bit pin data output d_net} $bits {
    if {$bit >= 2} {
        eco_expect $pin $data
    }
    eco_expect $output $d_net
    eco_expect "ack_rdata\\\[$bit\\\]_reg/D" $d_net
}
set revision $::env(REV3_REVISION)
if {![regexp {^0x[0-9A-Fa-f]{2}$} $revision]} {
    error "eco: REV3_REVISION $revision is not a byte such as 0x03"
}
foreach name {eco_rev2_select eco_rev2_bit0 eco_rev2_bit1} {
    set inst [$block findInst $name]
    puts "eco: $name ([[$inst getMaster] getName]) removed"
    odb::dbInst_destroy $inst
}
foreach name {eco_rev2_word0 eco_rev2_bit0_d eco_rev2_bit1_d} {
    odb::dbNet_destroy [$block findNet $name]
}

set new_cells {
    eco_rev3_word0    NOR2x1_ASAP7_75t_L   {A _16303_ B _16292_ Y eco_rev3_word0_y}
    eco_rev3_other    OR2x2_ASAP7_75t_L    {A _16303_ B _16292_ Y eco_rev3_other_y}
    eco_rev3_tie_one  TIEHIx1_ASAP7_75t_L  {H revision_one}
    eco_rev3_tie_zero TIELOx1_ASAP7_75t_L  {L revision_zero}
}
set moved_pins {}
foreach {bit pin data output d_net} $bits {
    set tie [expr {($revision >> $bit) & 1 ? "revision_one" : "revision_zero"}]
    lappend new_cells eco_rev3_bit$bit AO22x1_ASAP7_75t_L \
        [list A1 eco_rev3_word0_y A2 $tie B1 eco_rev3_other_y B2 $data Y eco_rev3_bit${bit}_d]
    lappend moved_pins $pin eco_rev3_bit${bit}_d
}
foreach {name master pins} $new_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [eco_net $net]
    }
}
foreach {pin net} $moved_pins {
    set iterm [eco_iterm $pin]
    $iterm disconnect
    $iterm connect [eco_net $net]
}
global_connect

# placement of the revision field's cells
# Each new cell starts at the centre of the placed cells that it connects to, in the order of
# the list, so that the tie cells follow the AO22s that they feed. Every start cell is locked
# while the legalizer runs, so only the new cells take sites.
set new_insts {}
foreach {name master pins} [concat [lrange $new_cells 12 end] [lrange $new_cells 0 11]] {
    set inst [$block findInst $name]
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst && [$peer isPlaced]} {
                lassign [$peer getLocation] px py
                incr x $px
                incr y $py
                incr count
            }
        }
    }
    if {!$count} {
        error "eco: $name has no placed cell to start from"
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
}
set statuses {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "COVER"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "eco: %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach name {revision_one revision_zero} {
    [$block findNet $name] setDoNotTouch 1
}
foreach name {eco_rev3_tie_one eco_rev3_tie_zero} {
    [$block findInst $name] setDoNotTouch 1
}

# --- spare islands -------------------------------------------------------------------------
set ::rev3_route_map $::env(REV3_ROUTE_MAP)
rev3_rows_load
set points [rev3_cell_points]
set limit [expr {[info exists ::env(REV3_ISLANDS)] ? $::env(REV3_ISLANDS) : 0}]
set islands [rev3_insert_islands $::rev3_standard_kinds i $points $::rev3_reach $limit]

# Fast islands cover the cells of the known-risk regions whose worst setup slack at SS lies between
# the cost of a fix with a fast spare at the fast reach and that with a standard spare at the
# standard reach (specification, Revision 3, Cost of a spare fix).
proc eco_box_of {pattern grow} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        }
    }
    if {[llength $xs] < 20} {
        error "eco: only [llength $xs] cells match $pattern"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set n [llength $xs]
    set low [expr {int(0.05 * $n)}]
    set high [expr {int(0.95 * $n)}]
    return [list [expr {[lindex $xs $low] - $grow}] [expr {[lindex $ys $low] - $grow}] \
                 [expr {[lindex $xs $high] + $grow}] [expr {[lindex $ys $high] + $grow}]]
}
proc eco_translation_box {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match u_xlate_* [$inst getName]]} {
            lappend boxes [$inst getBBox]
        }
    }
    if {[llength $boxes] != 4} {
        error "eco: [llength $boxes] translation macros, not 4"
    }
    set core [$block getCoreArea]
    set halo $::env(MACRO_HALO)
    return [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / 1000.0 - $halo}] \
                 [expr {[$core yMin] / 1000.0}] \
                 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / 1000.0 + $halo}] \
                 [expr {[$core yMax] / 1000.0}]]
}
set regions [list \
    "operation queue and fault priority" [eco_box_of u_op_queue.* 5.0] \
    "store port" [eco_box_of u_store_port.* 5.0] \
    "translation channels and strip" [eco_translation_box]]
set above $::env(REV3_FAST_ABOVE)
set below $::env(REV3_FAST_BELOW)
set risk_points {}
set risk_count 0
set beyond 0
set unconstrained 0
foreach {name x y} $points {
    set region ""
    foreach {title box} $regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set region $title
            break
        }
    }
    if {$region eq ""} {
        continue
    }
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        incr unconstrained
        continue
    }
    if {$worst < $above} {
        incr beyond
    } elseif {$worst < $below} {
        lappend risk_points $name $x $y
        incr risk_count
    }
}
foreach {title box} $regions {
    puts [format "eco: risk region %s: %.1f %.1f %.1f %.1f um" $title {*}$box]
}
puts "eco: $risk_count cells of the risk regions from $above to $below ps at SS, $beyond below $above ps, which no spare can serve, and $unconstrained without a setup path"
set fast_islands {}
if {$limit == 0 && $risk_count} {
    set fast_islands [rev3_insert_islands $::rev3_fast_kinds f $risk_points $::env(REV3_FAST_REACH) 0 0]
}

# spares: supply pins, then do-not-touch (global_connect skips a do-not-touch cell), and the
# listing
global_connect
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set listing [open $::env(ECO_DIR)/islands.txt w]
foreach island [concat $islands $fast_islands] {
    lassign $island name column row x y spread cells
    puts $listing [list $name $column $row [format %.3f $x] [format %.3f $y] [format %.3f $spread] [llength $cells]]
}
close $listing
puts "eco: [llength $islands] standard and [llength $fast_islands] fast islands, $spares spare and tie cells"
check_placement -verbose

# start cells must stand where they stood
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_insts $name] &&
            [dict get $start_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco: start cell $name changed"
        incr moved
    }
}
if {$moved} {
    error "eco: $moved start cells changed in placement"
}

# nets whose pins changed lose their wires
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $start_nets $name] || [dict get $start_nets $name] ne [eco_pins $net])} {
        dict set touched $name $net
    }
}
puts "eco: [dict size $touched] nets to route"
set listing [open $::env(ECO_DIR)/rerouted_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] "\n"]
close $listing
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# route of the touched nets, as in revision 2 (the revision 2 ECO run record): the non-default
# rules route at the layers' own spacing, and the clock nets' wires are kept aside and put back
global_route -end_incremental
set spacings {}
foreach rule [$block getNonDefaultRules] {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            lappend spacings $layer_rule [$layer_rule getSpacing]
            $layer_rule setSpacing [$layer getSpacing]
        }
    }
}
puts "eco: [expr {[llength $spacings] / 2}] layer rules of [llength [$block getNonDefaultRules]] non-default rules at the layers' spacing for the route"
set kept {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        if {[dict exists $touched [$net getName]]} {
            error "eco: [$net getName] has a non-default rule and is to be routed"
        }
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        dict set kept [$net getName] $copy
    }
}
puts "eco: wires of [dict size $kept] clock nets kept aside"
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 8 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations routing violations"
if {$violations} {
    error "eco: the route ends with $violations violations ($::env(ECO_DIR)/eco_drc.rpt)"
}

foreach {layer_rule spacing} $spacings {
    $layer_rule setSpacing $spacing
}
# The router writes every clock net back with other marks, so its wires cannot be told from the
# kept ones here; the islands stay 0.3 um off the clock wires on M2 and M3 (route_map.py), and
# sign-off's routing check judges the restored wires beside the new ones.
dict for {name copy} $kept {
    $copy attach [$block findNet $name]
}

write_db $::env(ECO_DIR)/route.odb
