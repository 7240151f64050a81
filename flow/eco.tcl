# Hulun-XMV ECO on the routed block: repair at extracted parasitics, incremental route, filler cells

set input_db $::env(RESULTS_DIR)/route.odb
set ::clock_tree_built 1
source flow/load.tcl
source flow/clock_slew.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# parasitics as sign-off extracts them, from flow/extract.tcl
read_spef -corner slow $::env(BUILD_DIR)/route.spef
read_spef -corner fast $::env(BUILD_DIR)/route.spef

puts "eco: before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# A slew or capacitance miss is first mended by giving its driver the fastest Vt of the same
# layout. Such a swap keeps the cell's pins and wires, while the repair below, with the
# incremental global route open, takes the wires of every net that it touches (in R7, the
# resize of one hold buffer 3.3 ps over the slew limit cost a detailed route of the whole block).
proc eco_layout {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $shapes
}
proc eco_electrical_drivers {} {
    set drivers {}
    foreach kind {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$kind -violators
        set text [sta::redirect_string_end]
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {[llength $pin] != 1} {
                puts "eco: $kind miss at $name, which is no cell pin"
                continue
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set drivers [[$iterm getInst] getName] [$iterm getInst]
                }
            }
        }
    }
    return [dict values $drivers]
}
set db [ord::get_db]
foreach inst [eco_electrical_drivers] {
    set master [$inst getMaster]
    set name [$master getName]
    set fast [$db findMaster [regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL]]
    if {$fast ne "NULL" && $fast ne $master && [eco_layout $fast] eq [eco_layout $master]} {
        $inst swapMaster $fast
        puts "eco: [$inst getName] from $name to [$fast getName] for slew or capacitance"
    }
}
report_check_types -max_slew -max_capacitance -violators

# cells and connections before the repair, to find what it touched
proc eco_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [eco_pins $net]
    }
}

# Clock drivers first, since they move the arrivals, and only when a register's clock pin is over
# the target, since sign-off judges those pins. Then electrical, setup and hold repair. The
# parasitics are the extracted ones, so the electrical repair keeps to the limits themselves and
# the timing margins are small. Setup is first repaired by Vt swaps alone, which change the
# fewest nets, and by the full repair only if that is not enough.
global_route -start_incremental
set clock_pin_slew 0.0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $clock_pin_slew} {
        set clock_pin_slew $slew
    }
}
puts [format "eco: clock pin slew %.1f ps at the slow corner" $clock_pin_slew]
if {$clock_pin_slew > $::env(ECO_CLOCK_SLEW)} {
    repair_clock_slew $::env(ECO_CLOCK_SLEW) {} 0
}

# A gated clock with a few registers far apart can be one leaf on the largest buffer, which no
# sizing helps (in R11, three registers 130 um apart behind the skid gates read 129 ps at the
# slow corner). Such a leaf is split at the widest gap between its sinks along the longer side,
# the far part on a copy of the driver fed from the same net, each driver at its part's centre,
# if that gap is over 10 um. Its slew is the wire's and changes little between corners (R6's
# skid leaves read 80.1 ps at SS and 75.3 ps at TT), so the split starts at the TT target read
# at the slow corner.
proc eco_split_leaf {block net count} {
    set inst [[cts_driver $net] getInst]
    set input [[$inst findITerm A] getNet]
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
            lappend xs $x
            lappend ys $y
        }
    }
    set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $along $sinks]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap [expr {[lindex $sorted $i $along] - [lindex $sorted [expr {$i - 1}] $along]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    if {$widest < 10 * [$block getDefUnits]} {
        return 0
    }
    set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_eco_split_$count]
    set new [odb::dbNet_create $block clknet_eco_split_$count]
    $new setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $new
    foreach sink [lrange $sorted $cut end] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $new
    }
    foreach driver [list $inst $copy] part [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] \
            target [list $net $new] {
        set sx 0.0
        set sy 0.0
        foreach sink $part {
            set sx [expr {$sx + [lindex $sink 1]}]
            set sy [expr {$sy + [lindex $sink 2]}]
        }
        cts_place $driver $target [expr {round($sx / [llength $part])}] [expr {round($sy / [llength $part])}]
    }
    puts [format "eco: leaf %s split at a gap of %.1f um, %d sinks moved to %s" [$net getName] \
        [expr {$widest / double([$block getDefUnits])}] [expr {[llength $sorted] - $cut}] [$new getName]]
    return 1
}
set largest [$db findMaster BUFx24_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set splits 0
sta::find_delays
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![cts_is_leaf $net]} {
        continue
    }
    set driver [cts_driver $net]
    if {$driver eq "" || [[$driver getInst] getMaster] ne $largest || [llength [$net getITerms]] < 3} {
        continue
    }
    if {[cts_sink_slew $net] > $::env(CTS_SLEW_TARGET) && [eco_split_leaf $block $net [expr {$splits + 1}]]} {
        incr splits
    }
}
puts "eco: $splits clock leaves split"
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes 10 -skip_pin_swap -skip_gate_cloning \
    -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -match_cell_footprint
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes 10
}
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2

# A cell swapped for one of the same layout, such as another Vt, keeps its pins and place.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient] \
            && [eco_layout [$db findMaster $master]] eq [eco_layout [$inst getMaster]]} {
        dict set before $name [list [[$inst getMaster] getName] $location $orient]
        incr swapped
    }
}
puts "eco: $swapped cells swapped for cells of the same layout"

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The routed block was legalized without padding after global route, so none is set here.
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [eco_pins $net])} {
        dict set touched $name $net
    }
}
# The repair removes the wires of every net that it touches while the incremental global route
# is open, also those of cells that only changed Vt (four nets in R6), so such nets are routed
# again too.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
            && [$net getWire] eq "NULL"} {
        dict set touched [$net getName] $net
    }
}
puts "eco: [dict size $touched] nets to route again"

if {[dict size $touched]} {
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    # The tree builder gave the clock nets non-default rules of double spacing. Read back from
    # the database, their unchanged wires break that spacing next to rails and pins, which the
    # router then fails to clear all over the block (R7's ECO stage stalled at 764 violations).
    # The rules keep their widths and take the layers' own spacing for the route, and the wires
    # of the clock nets that the repair left alone are kept aside and put back unchanged.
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
    set kept {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
            set copy [odb::dbWire_create $block]
            $copy append [$net getWire]
            dict set kept [$net getName] $copy
        }
    }
    puts "eco: wires of [dict size $kept] clock nets kept aside"
    detailed_route -output_drc $::env(BUILD_DIR)/eco_drc.rpt -droute_end_iter 8 -verbose 1
    puts "eco: [drt::detailed_route_num_drvs] routing violations"
    foreach {layer_rule spacing} $spacings {
        $layer_rule setSpacing $spacing
    }
    dict for {name copy} $kept {
        $copy attach [$block findNet $name]
    }
}

# no signal net leaves the stage without its wires
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
            && [$net getWire] eq "NULL"} {
        puts "eco: [$net getName] has no wires"
        incr unrouted
    }
}
if {$unrouted} {
    error "eco: $unrouted signal nets have no wires"
}

# every row filled, then the supply pins of the new cells joined
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] \
    $::env(RESULTS_DIR)/final.v
write_sdc $::env(RESULTS_DIR)/final.sdc

# Timing of the final database at extracted parasitics, once it is written, since the
# extraction drops the router's patches
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
read_spef -corner slow $::env(BUILD_DIR)/final.spef
read_spef -corner fast $::env(BUILD_DIR)/final.spef
puts "eco: after repair"
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
