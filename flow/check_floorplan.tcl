# Floorplan and scan targets on the placed block and the flow's settings

set placed_db [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$::env(RESULTS_DIR)/place.odb"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$::env(RESULTS_DIR)/floorplan.odb"}]
set input_db $placed_db
source flow/load.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set failures 0

proc verdict {passed message} {
    if {$passed} {
        puts "check_floorplan: pass  $message"
    } else {
        puts "check_floorplan: FAIL  $message"
        incr ::failures
    }
}

proc area_um2 {master dbu} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# starting utilization, on the floorplan's own database: cells and macros, taps left out
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set used [expr {$used + [area_um2 $master $dbu]}]
    }
}
set core [$floorplan_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100 * $used / $core_area}]
verdict [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 1.0}] \
    [format "utilization at the floorplan %.2f%% (target %s%% +-1)" $utilization $::env(CORE_UTILIZATION)]
set placed_core [$block getCoreArea]
verdict [expr {[$placed_core xMin] == [$core xMin] && [$placed_core yMin] == [$core yMin] && [$placed_core xMax] == [$core xMax] && [$placed_core yMax] == [$core yMax]}] \
    "placed core equals the floorplan's"

# outline
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - $::env(CORE_ASPECT_RATIO)) <= 0.05}] \
    [format "core %.2f x %.2f um, aspect %.3f (target %s, long axis west to east)" \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $aspect $::env(CORE_ASPECT_RATIO)]

# macros: orientation, and no row inside the halo
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict [expr {[llength $macros] > 0}] "[llength $macros] macros found"
foreach macro $macros {
    set name [$macro getName]
    verdict [expr {[$macro getOrient] in {R0 MY}}] "$name orientation [$macro getOrient]"
}
set intrusions 0
foreach macro $macros {
    set box [$macro getBBox]
    set x_low [expr {[$box xMin] - $halo}]
    set y_low [expr {[$box yMin] - $halo}]
    set x_high [expr {[$box xMax] + $halo}]
    set y_high [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x_high && [$row_box xMax] > $x_low && [$row_box yMin] < $y_high && [$row_box yMax] > $y_low} {
            incr intrusions
        }
    }
}
verdict [expr {$intrusions == 0}] "no row within $::env(MACRO_HALO) um of a macro ($intrusions found)"

# pins on the sides that the pin order file gives
set die [$block getDieArea]
set order_file [open $::env(PIN_ORDER_FILE)]
set edges {}
set named_bits {}
set lines {}
foreach line [split [read $order_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend lines $line
    foreach token [lrange $line 3 end] {
        if {[string match {*\[*\]} $token]} {
            dict set named_bits $token 1
        }
    }
}
close $order_file
foreach line $lines {
    lassign $line edge from to
    foreach token [lrange $line 3 end] {
        dict set edges $token [list $edge $from $to]
    }
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    set name [$bterm getName]
    regexp {^(.*)\[[0-9]+\]$} $name -> base
    if {[dict exists $named_bits $name]} {
        set key $name
    } elseif {[info exists base] && [dict exists $edges $base]} {
        set key $base
    } elseif {[dict exists $edges $name]} {
        set key $name
    } else {
        lappend misplaced "$name (not in the pin file)"
        unset -nocomplain base
        continue
    }
    unset -nocomplain base
    lassign [dict get $edges $key] edge from to
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "$name (no pin)"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x_center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y_center [expr {([$box yMin] + [$box yMax]) / 2.0}]
    switch $edge {
        north {set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {($x_center - [$die xMin]) / [$die dx]}]}
        south {set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {($x_center - [$die xMin]) / [$die dx]}]}
        west {set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {($y_center - [$die yMin]) / [$die dy]}]}
        east {set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {($y_center - [$die yMin]) / [$die dy]}]}
    }
    if {!$on_edge || $along < $from - 0.01 || $along > $to + 0.01} {
        lappend misplaced "$name (expected $edge $from..$to)"
    }
}
verdict [expr {[llength $misplaced] == 0}] "$pins pins on the sides of $::env(PIN_ORDER_FILE)"
foreach pin [lrange $misplaced 0 9] {
    puts "    $pin"
}

# scan: every flop a scan flop
set flops {}
set plain {}
foreach register [get_cells -quiet [all_registers -edge_triggered -cells]] {
    set cell [get_property $register ref_name]
    if {[string match fakeram* $cell]} {
        continue
    }
    lappend flops $register
    if {![string match $::env(SCAN_FLOP_PATTERN) $cell]} {
        lappend plain "[get_full_name $register] ($cell)"
    }
}
verdict [expr {[llength $flops] > 0 && [llength $plain] == 0}] \
    "[llength $flops] flops, [llength $plain] of them not $::env(SCAN_FLOP_PATTERN)"
foreach flop [lrange $plain 0 9] {
    puts "    $flop"
}
# scan: sixteen clk chains and one hclk chain, from scan_in[k] to scan_out[k], through every flop
# once, balanced within a domain, and none ending on the first stage of a synchronizer
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# the next SI pins or output ports on a net, through buffers
proc chain_next {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {([string match BUF* $master] || [string match HB* $master]) && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend found {*}[chain_next [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set chain_errors {}
set chained {}
set lengths {clk {} hclk {}}
for {set k 0} {$k < 17} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_errors "scan_in\[$k\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set domains {}
    set last ""
    while 1 {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            lappend chain_errors "chain $k: [llength $next] scan loads after [expr {$last eq "" ? "scan_in\[$k\]" : [$last getName]}]"
            break
        }
        set next [lindex $next 0]
        if {[string match *dbBTerm* $next]} {
            if {[$next getName] ne "scan_out\[$k\]"} {
                lappend chain_errors "chain $k ends on [$next getName]"
            }
            break
        }
        set flop [$next getInst]
        if {[dict exists $chained [$flop getName]]} {
            lappend chain_errors "chain $k passes [$flop getName] twice or shares it"
            break
        }
        dict set chained [$flop getName] $k
        dict set domains [clock_port $flop] 1
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_errors "chain $k: [$flop getName] has no QN net"
            break
        }
    }
    set domain [expr {$k < 16 ? "clk" : "hclk"}]
    if {[dict keys $domains] ne [list $domain]} {
        lappend chain_errors "chain $k is clocked from [dict keys $domains], not $domain alone"
    }
    if {$last ne "" && [regexp {(^|\.)u_\w*sync\w*\.(first_stage|rst_n_first)} [$last getName]]} {
        lappend chain_errors "chain $k ends on the synchronizer stage [$last getName]"
    }
    dict lappend lengths $domain $length
}
# A spare flip-flop (spare_*) stands outside the chains while its clock, scan enable and scan
# input are tied low through a tie cell; any other flop outside them is a working flop and fails.
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    return [expr {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}
set tied_spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]
            && ![dict exists $chained [$inst getName]]} {
        set tied 1
        foreach pin {CLK SE SI} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || ![tied_low $iterm]} {
                set tied 0
            }
        }
        if {$tied} {
            incr tied_spares
        } else {
            lappend chain_errors "[$inst getName] is a spare flop outside the chains whose clock, scan enable or scan input is not tied low"
        }
    }
}
set unchained [expr {[llength $flops] - [dict size $chained] - $tied_spares}]
foreach domain {clk hclk} {
    set domain_lengths [dict get $lengths $domain]
    if {[llength $domain_lengths] && [tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths] > 1} {
        lappend chain_errors "$domain chains are unbalanced: $domain_lengths"
    }
}
verdict [expr {[llength $chain_errors] == 0 && $unchained == 0}] \
    "17 scan chains, clk lengths [dict get $lengths clk], hclk [dict get $lengths hclk], $unchained flops outside them, and $tied_spares tied spare flops"
foreach error [lrange $chain_errors 0 9] {
    puts "    $error"
}

# signal layers up to the specification's top layer
set limits [open signoff/xmv.limits.toml]
if {![regexp {\[routing\][^\[]*top_layer = "(\w+)"} [read $limits] -> top_layer]} {
    error "check_floorplan: no routing top_layer in signoff/xmv.limits.toml"
}
close $limits
set top [[$tech findLayer $top_layer] getRoutingLevel]
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
verdict [expr {$bottom >= 1 && $bottom <= $highest && $highest == $top}] \
    "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (top layer $top_layer)"
set high_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top} {
                incr high_pins
            }
        }
    }
}
verdict [expr {$high_pins == 0}] "no signal pin above $top_layer ($high_pins found)"

# placed utilization, for the record
set placed 0.0
foreach inst [$block getInsts] {
    set placed [expr {$placed + [area_um2 [$inst getMaster] $dbu]}]
}
puts [format "check_floorplan: note  placed utilization %.2f%% with taps, buffers and repair" \
    [expr {100 * $placed / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]]

# Vt mix, for the record: the specification allows at most 32% SLVT cells
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr standard_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
puts [format "check_floorplan: note  %d of %d standard cells are SLVT (%.1f%%)" \
    $slvt_cells $standard_cells [expr {100.0 * $slvt_cells / max($standard_cells, 1)}]]

if {$failures} {
    error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks passed"
