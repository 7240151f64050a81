# Clock nets repaired, one step a round, until the slew at every clock pin meets the target.
# Before routing, a driver that stands far from its sinks moves once to their centre, and a leaf
# whose driver is already the largest buffer is split in two by location, the far half on a copy
# of the driver fed from the same net. Otherwise, and on a routed block, the driver is sized up.

proc cts_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc cts_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] != 1} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc cts_centre {net} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        }
    }
    return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

# A buffer whose place lies on a macro or its halo goes to the sink nearest to that place.
proc cts_place {inst net x y} {
    set block [ord::get_db_block]
    set halo [expr {round($::env(MACRO_HALO) * [$block getDefUnits])}]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            set best -1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lassign [$iterm getAvgXY] found sx sy
                    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                    if {$best < 0 || $distance < $best} {
                        set best $distance
                        set nx $sx
                        set ny $sy
                    }
                }
            }
            set x $nx
            set y $ny
            break
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc cts_is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc cts_split {block net count} {
    set driver [cts_driver $net]
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] < 4} {
        return 0
    }
    # halves along the longer side of the sinks' box
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $along $sinks]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    set centres {}
    foreach group $groups {
        set sx 0.0
        set sy 0.0
        foreach sink $group {
            set sx [expr {$sx + [lindex $sink 1]}]
            set sy [expr {$sy + [lindex $sink 2]}]
        }
        lappend centres [list [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]]
    }
    set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$count]
    set new [odb::dbNet_create $block clknet_split_$count]
    $new setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $new
    foreach sink [lindex $groups 1] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $new
    }
    cts_place $inst $net {*}[lindex $centres 0]
    cts_place $copy $new {*}[lindex $centres 1]
    return 1
}

proc repair_clock_slew {slew_target update placement} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set ladder [lmap size {4 8 12 16f 24} {$db findMaster BUFx${size}_ASAP7_75t_$::env(PRIMARY_VT_TAG)}]
    set splits 0
    set resized 0
    set moved 0
    set moved_nets {}
    # A gated clock's small tree leaves its leaf drivers on the tree's taps, up to 50 um from
    # their registers in R6, whose routed leaves then read 75 ps at TT where the estimate read
    # under 60 at SS. Before routing, every leaf driver moves to its sinks' centre first.
    if {$placement} {
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || ![cts_is_leaf $net]} {
                continue
            }
            set driver [cts_driver $net]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] \
                    || [llength [$net getITerms]] < 2} {
                continue
            }
            set inst [$driver getInst]
            lassign [cts_centre $net] cx cy
            lassign [$inst getLocation] dx dy
            set offset [expr {(abs($cx - $dx) + abs($cy - $dy)) / double([$block getDefUnits])}]
            if {$offset > 10.0} {
                dict set moved_nets [$net getName] 1
                cts_place $inst $net $cx $cy
                incr moved
                puts [format "repair_clock_slew: leaf %s driver moved %.1f um to its sinks" [$net getName] $offset]
            }
        }
    }
    foreach round {1 2 3 4 5 6} {
        # Delays are computed afresh, since a query after the estimate read some slews from before it.
        {*}$update
        sta::find_delays
        set over {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver [cts_driver $net]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set slew [cts_sink_slew $net]
            if {$slew > $slew_target} {
                lappend over [list $net $slew]
            }
        }
        puts "repair_clock_slew: round $round, [llength $over] clock nets over $slew_target ps at the slow corner"
        if {![llength $over]} {
            break
        }
        foreach item $over {
            lassign $item net slew
            set inst [[cts_driver $net] getInst]
            set step [lsearch $ladder [$inst getMaster]]
            lassign [cts_centre $net] cx cy
            lassign [$inst getLocation] dx dy
            set offset [expr {(abs($cx - $dx) + abs($cy - $dy)) / double([$block getDefUnits])}]
            if {$placement && $offset > 10.0 && ![dict exists $moved_nets [$net getName]]} {
                dict set moved_nets [$net getName] 1
                cts_place $inst $net $cx $cy
                incr moved
                puts [format "repair_clock_slew: %s driver moved %.1f um to its sinks (%.1f ps)" [$net getName] $offset $slew]
            } elseif {$step >= 0 && $step < [llength $ladder] - 1} {
                $inst swapMaster [lindex $ladder [expr {$step + 1}]]
                incr resized
                puts [format "repair_clock_slew: %s to %s (%.1f ps)" [$net getName] [[lindex $ladder [expr {$step + 1}]] getName] $slew]
            } elseif {$placement && [cts_is_leaf $net] && [cts_split $block $net $splits]} {
                incr splits
                puts [format "repair_clock_slew: %s split (%.1f ps)" [$net getName] $slew]
            }
        }
    }
    puts "repair_clock_slew: $moved drivers moved, $resized sized up and $splits leaves split"
}

