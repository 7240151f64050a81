# Hulun-XMV revision 2 on release 1.0's routed block: ID revision field 0x01 to 0x02

set input_db $::env(ECO_START)
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(ECO_RESULTS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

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

# netlist edits
# Register word 0 is selected when _16303_ is low (address bits 11 to 3 clear) and _16292_ is
# low (bit 2 clear). The ID's bit 0 falls from 1 to 0 there and bit 1 rises from 0 to 1; the
# patched synthesis moves that term from the cone of ack_rdata[0] to the one of ack_rdata[1].
# Each edit first checks the connection that it expects, so that a start other than release
# 1.0 stops the script.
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
        error "eco: $pin is not on $net, so the start is not release 1.0"
    }
}

eco_expect hold9023/A _13623_
eco_expect hold9023/Y net9022
eco_expect {ack_rdata\[0\]_reg/D} net9022
eco_expect hold8618/A _13622_
eco_expect hold8618/Y net8617
eco_expect {ack_rdata\[1\]_reg/D} net8617

set new_cells {
    eco_rev2_select NOR2x1_ASAP7_75t_L {A _16303_ B _16292_ Y eco_rev2_word0}
    eco_rev2_bit0   OA21x2_ASAP7_75t_L {A1 _16303_ A2 _16292_ B _13623_ Y eco_rev2_bit0_d}
    eco_rev2_bit1   OR2x2_ASAP7_75t_L  {A _13622_ B eco_rev2_word0 Y eco_rev2_bit1_d}
}
set moved_pins {
    hold9023/A eco_rev2_bit0_d
    hold8618/A eco_rev2_bit1_d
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

# placement of the new cells
# Each new cell starts at the centre of the cells that it connects to. Every start cell is
# locked while the legalizer runs, so only the new cells take sites.
set new_insts {}
foreach {name master pins} $new_cells {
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
            if {[dict exists $start_insts [$peer getName]]} {
                lassign [$peer getLocation] px py
                incr x $px
                incr y $py
                incr count
            }
        }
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
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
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
puts "eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
set listing [open $::env(ECO_DIR)/rerouted_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] "\n"]
close $listing
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# route of the touched nets
# The tree builder gave the clock nets non-default rules of double spacing. Read back from the
# database, their unchanged wires break that spacing at 583 places next to the rails and pins
# of release 1.0, which the router then tries and fails to clear all over the block (revision 2
# ECO run record). The rules keep their nets and widths, and only their spacing drops to the
# layers' own for the route.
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

# The router writes every net back, and it writes the clock nets' pin segments with other TAPER
# marks than release 1.0's route gave them (97 nets in a trial). Their wires are kept aside and
# put back unchanged after the route.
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
dict for {name copy} $kept {
    $copy attach [$block findNet $name]
}

write_db $::env(ECO_DIR)/route.odb
