# Hulun-XMV revision 3: spare cell islands
#
# Sourced by the revision 3 ECO (eco/rev3/eco.tcl) on revision 2's routed database with its
# filler cells removed, and by the spare reach check's self-test on the placed database. The
# islands are found from the block as it stands, not from typed coordinates:
#   - sign-off's drc cuts the die into a fixed grid of windows (33 by 14 on this die); each
#     island's cells stand inside one window, 0.8 um or more from its edges, so that the island
#     and its tie wiring cost one window to judge;
#   - for every window, the island is tried in the free sites nearest the window's centre, among
#     the rows that the macros and their halos leave;
#   - a greedy cover then takes windows until every placed standard cell lies within the reach of
#     one island: 30 um less the island's own spread from its centre and 2.5 um for the binning.
# Fast islands (SLVT, drive 2) are then added over the cells of the known-risk regions whose
# worst setup slack at SS lies below the cost of a fix with a standard spare, within a shorter
# reach (specification, Revision 3, Spare cells).

# kind, master, count: the standard island
set ::rev3_standard_kinds {
    inv   INVx1_ASAP7_75t_L   2
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    and2  AND2x2_ASAP7_75t_L  1
    or2   OR2x2_ASAP7_75t_L   1
    xor2  XOR2x1_ASAP7_75t_L  1
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    buf4  BUFx4_ASAP7_75t_L   1
    sdfh  SDFHx1_ASAP7_75t_L  1
}
# the fast island: SLVT at drive 2 where the kind has it
set ::rev3_fast_kinds {
    inv   INVx2_ASAP7_75t_SL   2
    nand2 NAND2x2_ASAP7_75t_SL 2
    nor2  NOR2x2_ASAP7_75t_SL  2
    and2  AND2x2_ASAP7_75t_SL  1
    or2   OR2x2_ASAP7_75t_SL   1
    aoi22 AOI22x1_ASAP7_75t_SL 1
    oai22 OAI22x1_ASAP7_75t_SL 1
}
set ::rev3_tie_master TIELOx1_ASAP7_75t_L
set ::rev3_reach 30.0
set ::rev3_window_margin 0.8
# sign-off's drc grid on this die (the revision 2 DRC record: 33 by 14 windows)
set ::rev3_window_columns 33
set ::rev3_window_rows 14

# --- rows and their occupancy ------------------------------------------------------------

proc rev3_rows_load {} {
    set block [ord::get_db_block]
    set ::rev3_rows {}
    set ::rev3_rows_at {}
    array unset ::rev3_busy
    set index 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        lappend ::rev3_rows [list $index [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$row getSpacing] [$row getOrient]]
        dict lappend ::rev3_rows_at [$box yMin] $index
        set ::rev3_busy($index) {}
        incr index
    }
    set ::rev3_row_height [expr {[lindex $::rev3_rows 0 4] - [lindex $::rev3_rows 0 2]}]
    set ::rev3_row_base [tcl::mathfunc::min {*}[dict keys $::rev3_rows_at]]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        rev3_rows_take [$inst getBBox]
    }
    foreach index [array names ::rev3_busy] {
        set ::rev3_busy($index) [lsort -integer -index 0 $::rev3_busy($index)]
    }
}

# mark a box as taken in every row it overlaps
proc rev3_rows_take {box} {
    set y0 [$box yMin]
    set y1 [$box yMax]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set h $::rev3_row_height
    set first [expr {$::rev3_row_base + (($y0 - $::rev3_row_base) / $h - 1) * $h}]
    for {set y $first} {$y < $y1} {incr y $h} {
        if {![dict exists $::rev3_rows_at $y] || $y + $::rev3_row_height <= $y0} {
            continue
        }
        foreach index [dict get $::rev3_rows_at $y] {
            lassign [lindex $::rev3_rows $index] - rx0 - rx1
            if {$x0 < $rx1 && $x1 > $rx0} {
                lappend ::rev3_busy($index) [list $x0 $x1]
            }
        }
    }
}

# Wires of the start (eco/rev3/route_map.py: "KIND y x_low x_high" in database units) of the
# kinds given count as taken in the row that their centre line crosses, and in both rows where it
# runs on a row edge: "m2" so that no spare needs pin access through another net's M2 wire,
# "clock" to keep islands off the clock nets' wires. Each row's intervals are merged.
proc rev3_rows_take_wires {file kinds} {
    set h $::rev3_row_height
    set listing [open $file]
    set count 0
    while {[gets $listing line] >= 0} {
        if {[string index $line 0] eq "#"} {
            continue
        }
        if {[scan $line "%s %d %d %d" kind y x0 x1] != 4 || $kind ni {m2 clock}} {
            error "islands: cannot read '$line' in $file"
        }
        if {$kind ni $kinds} {
            continue
        }
        set offset [expr {($y - $::rev3_row_base) % $h}]
        set row_y [expr {$y - $offset}]
        foreach ry [expr {$offset == 0 ? [list $row_y [expr {$row_y - $h}]] : [list $row_y]}] {
            if {![dict exists $::rev3_rows_at $ry]} {
                continue
            }
            foreach index [dict get $::rev3_rows_at $ry] {
                lassign [lindex $::rev3_rows $index] - rx0 - rx1
                if {$x0 < $rx1 && $x1 > $rx0} {
                    lappend ::rev3_busy($index) [list $x0 $x1]
                }
            }
        }
        incr count
    }
    close $listing
    if {!$count} {
        error "islands: $file holds no wire"
    }
    foreach index [array names ::rev3_busy] {
        set merged {}
        foreach interval [lsort -integer -index 0 $::rev3_busy($index)] {
            lassign $interval a b
            if {[llength $merged] && $a <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max($b, [lindex $merged end 1])}]
            } else {
                lappend merged [list $a $b]
            }
        }
        set ::rev3_busy($index) $merged
    }
    puts "islands: $count wires ([join $kinds {, }]) of $file kept clear"
}

# free intervals of a row inside [lo, hi]
proc rev3_row_gaps {index lo hi} {
    lassign [lindex $::rev3_rows $index] - rx0 - rx1
    set lo [expr {max($lo, $rx0)}]
    set hi [expr {min($hi, $rx1)}]
    set gaps {}
    set cursor $lo
    foreach interval [lsort -integer -index 0 $::rev3_busy($index)] {
        lassign $interval a b
        if {$b <= $cursor} {
            continue
        }
        if {$a >= $hi} {
            break
        }
        if {$a > $cursor} {
            lappend gaps [list $cursor $a]
        }
        set cursor [expr {max($cursor, $b)}]
    }
    if {$cursor < $hi} {
        lappend gaps [list $cursor $hi]
    }
    return $gaps
}

# the legal site nearest (tx, ty) for a cell of width w in the box; {} if none
proc rev3_find_site {w box tx ty} {
    lassign $box bx0 by0 bx1 by1
    set best {}
    set best_distance {}
    set h $::rev3_row_height
    set first [expr {$::rev3_row_base + (($by0 - $::rev3_row_base + $h - 1) / $h) * $h}]
    for {set y $first} {$y + $h <= $by1} {incr y $h} {
        if {![dict exists $::rev3_rows_at $y]} {
            continue
        }
        foreach index [dict get $::rev3_rows_at $y] {
            lassign [lindex $::rev3_rows $index] - rx0 - rx1 - site orient
            foreach gap [rev3_row_gaps $index $bx0 $bx1] {
                lassign $gap a b
                # first and last site origins inside the gap
                set first [expr {$rx0 + (($a - $rx0 + $site - 1) / $site) * $site}]
                set last [expr {$rx0 + (($b - $w - $rx0) / $site) * $site}]
                if {$last < $first} {
                    continue
                }
                set x [expr {$rx0 + round(double($tx - $w / 2 - $rx0) / $site) * $site}]
                set x [expr {min(max($x, $first), $last)}]
                set distance [expr {abs($x + $w / 2 - $tx) + abs($y + $::rev3_row_height / 2 - $ty)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best_distance $distance
                    set best [list $x $y $orient $index]
                }
            }
        }
    }
    return $best
}

# --- islands ----------------------------------------------------------------------------

# cells of an island: name suffix and master, widest first
proc rev3_island_cells {kinds} {
    set db [ord::get_db]
    set cells {}
    foreach {kind master count} $kinds {
        for {set n 0} {$n < $count} {incr n} {
            set m [$db findMaster $master]
            if {$m eq "NULL"} {
                error "islands: no master $master"
            }
            lappend cells [list ${kind}_$n $master [$m getWidth]]
        }
    }
    set m [$db findMaster $::rev3_tie_master]
    if {$m eq "NULL"} {
        error "islands: no master $::rev3_tie_master"
    }
    lappend cells [list tie $::rev3_tie_master [$m getWidth]]
    return [lsort -integer -decreasing -index 2 $cells]
}

# window (column, row) as a box in database units, shrunk by the margin
proc rev3_window_box {column row} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDefUnits]
    set margin [expr {round($::rev3_window_margin * $dbu)}]
    set pitch_x [expr {double([$die dx]) / $::rev3_window_columns}]
    set pitch_y [expr {double([$die dy]) / $::rev3_window_rows}]
    return [list [expr {int(ceil([$die xMin] + $column * $pitch_x)) + $margin}] \
                 [expr {int(ceil([$die yMin] + $row * $pitch_y)) + $margin}] \
                 [expr {int(floor([$die xMin] + ($column + 1) * $pitch_x)) - $margin}] \
                 [expr {int(floor([$die yMin] + ($row + 1) * $pitch_y)) - $margin}]]
}

# Try an island in a window: its cells in the free sites nearest the target, or {} if they do
# not fit. The sites are taken only when commit is set.
proc rev3_try_island {column row kinds commit {target {}}} {
    set box [rev3_window_box $column $row]
    lassign $box bx0 by0 bx1 by1
    if {$target eq ""} {
        set target [list [expr {($bx0 + $bx1) / 2}] [expr {($by0 + $by1) / 2}]]
    }
    lassign $target tx ty
    set taken {}
    set placed {}
    foreach cell [rev3_island_cells $kinds] {
        lassign $cell suffix master w
        set site [rev3_find_site $w $box $tx $ty]
        if {$site eq ""} {
            rev3_give_back $taken
            return {}
        }
        lassign $site x y orient index
        lappend ::rev3_busy($index) [list $x [expr {$x + $w}]]
        lappend taken $index
        lappend placed [list $suffix $master $x $y $orient $w]
    }
    if {!$commit} {
        rev3_give_back $taken
    }
    # centre and spread (largest Manhattan distance from the centre to a cell's centre), in um
    set dbu [[ord::get_db_block] getDefUnits]
    set cx 0.0
    set cy 0.0
    foreach cell $placed {
        lassign $cell - - x y - w
        set cx [expr {$cx + $x + $w / 2.0}]
        set cy [expr {$cy + $y + $::rev3_row_height / 2.0}]
    }
    set cx [expr {$cx / [llength $placed]}]
    set cy [expr {$cy / [llength $placed]}]
    set spread 0.0
    foreach cell $placed {
        lassign $cell - - x y - w
        set spread [expr {max($spread, abs($x + $w / 2.0 - $cx) + abs($y + $::rev3_row_height / 2.0 - $cy))}]
    }
    return [list [expr {$cx / $dbu}] [expr {$cy / $dbu}] [expr {$spread / $dbu}] $placed]
}

# Each take appended its interval to its row's list, so as many intervals come off the ends.
proc rev3_give_back {rows} {
    foreach index $rows {
        set ::rev3_busy($index) [lreplace $::rev3_busy($index) end end]
    }
}

# centres of placed standard cells, in um: every cell but macros, fill, taps, end caps and spares
proc rev3_cell_points {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set points {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
            continue
        }
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        lappend points [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    return $points
}

# Greedy cover of points by candidate islands. points: name x y ...; candidates: key {x y spread
# clear} ... Candidates clear of other nets' wires are taken while any of them reaches a cell not
# yet reached, and redundant islands leave the others first. Each point goes to a 2 um bin,
# which an island covers if the bin's centre lies within reach - spread - 2.5 um of the island's
# centre. Returns the chosen keys in the order taken.
proc rev3_cover {points candidates reach {strict 1}} {
    array set bins {}
    foreach {name x y} $points {
        set key "[expr {int(floor($x / 2.0))}],[expr {int(floor($y / 2.0))}]"
        incr bins($key)
    }
    array set covers {}
    array set count {}
    foreach {key candidate} $candidates {
        lassign $candidate cx cy spread
        set limit [expr {$reach - $spread - 2.5}]
        set covers($key) {}
        set count($key) 0
        foreach bin [array names bins] {
            lassign [split $bin ,] ix iy
            if {abs($ix * 2.0 + 1.0 - $cx) + abs($iy * 2.0 + 1.0 - $cy) <= $limit} {
                lappend covers($key) $bin
                incr count($key) $bins($bin)
            }
        }
    }
    array set covered_by {}
    foreach key [array names covers] {
        foreach bin $covers($key) {
            lappend covered_by($bin) $key
        }
    }
    set uncovered {}
    foreach bin [array names bins] {
        if {![info exists covered_by($bin)]} {
            lappend uncovered $bin
        }
    }
    if {[llength $uncovered] && $strict} {
        error "islands: [llength $uncovered] bins of cells lie beyond every possible island: [lrange [lsort $uncovered] 0 9]"
    }
    foreach bin $uncovered {
        puts "islands: cells in the 2 um bin $bin lie beyond every possible island within $reach um"
        unset bins($bin)
    }
    array set preferred {}
    foreach {key candidate} $candidates {
        set preferred($key) [expr {[llength $candidate] > 3 && [lindex $candidate 3]}]
    }
    set chosen {}
    while 1 {
        set best ""
        set best_count 0
        foreach class {1 0} {
            foreach key [lsort [array names count]] {
                if {$preferred($key) == $class && $count($key) > $best_count} {
                    set best $key
                    set best_count $count($key)
                }
            }
            if {$best ne ""} {
                break
            }
        }
        if {$best eq ""} {
            break
        }
        lappend chosen $best
        foreach bin $covers($best) {
            if {![info exists bins($bin)]} {
                continue
            }
            foreach key $covered_by($bin) {
                if {[info exists count($key)]} {
                    incr count($key) -$bins($bin)
                }
            }
            unset bins($bin)
        }
        unset count($best)
    }
    # Islands that a later choice made redundant go, the earliest taken last.
    array set times {}
    foreach key $chosen {
        foreach bin $covers($key) {
            incr times($bin)
        }
    }
    set order [concat [lmap key [lreverse $chosen] {expr {$preferred($key) ? [continue] : $key}}] \
                      [lmap key [lreverse $chosen] {expr {$preferred($key) ? $key : [continue]}}]]
    foreach key $order {
        set needed 0
        foreach bin $covers($key) {
            if {$times($bin) == 1} {
                set needed 1
                break
            }
        }
        if {!$needed} {
            foreach bin $covers($key) {
                incr times($bin) -1
            }
            set chosen [lsearch -all -inline -not -exact $chosen $key]
            puts "islands: window $key is redundant and left out"
        }
    }
    return $chosen
}

# create an island's cells where rev3_try_island placed them, with the tie net; returns the names
proc rev3_create_island {island placed} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie_net [odb::dbNet_create $block spare_${island}_tie_lo]
    set names {}
    foreach cell $placed {
        lassign $cell suffix master x y orient
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${island}_$suffix]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend names [$inst getName]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$suffix eq "tie"} {
                if {[$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $tie_net
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
    }
    return $names
}

# Insert every island. kinds: the island's kinds; prefix: i or f; points: the cells to reach;
# reach in um; limit: at most this many islands (0: all); strict: fail on cells that no island
# can reach (else they are listed and left). Returns a list of island records
# {name column row x y spread cells}.
proc rev3_insert_islands {kinds prefix points reach {limit 0} {strict 1}} {
    # Each window is tried first clear of other nets' M2 wires, where a route map is given, and
    # otherwise in any free sites off the clock nets' wires; the cover takes clear windows while
    # they reach new cells.
    set candidates {}
    array set tried {}
    set clear 0
    if {[info exists ::rev3_route_map]} {
        rev3_rows_load
        rev3_rows_take_wires $::rev3_route_map {m2 clock}
        for {set column 0} {$column < $::rev3_window_columns} {incr column} {
            for {set row 0} {$row < $::rev3_window_rows} {incr row} {
                set result [rev3_try_island $column $row $kinds 0]
                if {$result ne ""} {
                    lassign $result x y spread
                    lappend candidates "$column,$row" [list $x $y $spread 1]
                    set tried($column,$row) $result
                    incr clear
                }
            }
        }
    }
    rev3_rows_load
    if {[info exists ::rev3_route_map]} {
        rev3_rows_take_wires $::rev3_route_map {clock}
    }
    for {set column 0} {$column < $::rev3_window_columns} {incr column} {
        for {set row 0} {$row < $::rev3_window_rows} {incr row} {
            if {[info exists tried($column,$row)]} {
                continue
            }
            set result [rev3_try_island $column $row $kinds 0]
            if {$result ne ""} {
                lassign $result x y spread
                lappend candidates "$column,$row" [list $x $y $spread 0]
                set tried($column,$row) $result
            }
        }
    }
    puts "islands: $prefix islands fit in [expr {[llength $candidates] / 2}] of [expr {$::rev3_window_columns * $::rev3_window_rows}] windows, $clear of them clear of other nets' M2 wires"
    set chosen [rev3_cover $points $candidates $reach $strict]
    if {$limit > 0} {
        set chosen [lrange $chosen 0 [expr {$limit - 1}]]
    }
    # names by window, west to east and south to north; windows do not overlap, so each island
    # takes the sites that its try found
    set chosen [lsort -command rev3_window_order $chosen]
    set islands {}
    set number 0
    foreach key $chosen {
        lassign [split $key ,] column row
        lassign $tried($key) x y spread placed
        set island [format "%s%02d" $prefix $number]
        incr number
        set names [rev3_create_island $island $placed]
        set is_clear [lindex [dict get $candidates $key] 3]
        lappend islands [list $island $column $row $x $y $spread $names $is_clear]
        puts [format "islands: %s in window %d,%d at %.2f %.2f, spread %.2f um, %d cells%s" \
            $island $column $row $x $y $spread [llength $names] [expr {$is_clear ? ", clear of M2 wires" : ""}]]
    }
    rev3_rows_load
    return $islands
}

proc rev3_window_order {a b} {
    lassign [split $a ,] ac ar
    lassign [split $b ,] bc br
    if {$ac != $bc} {
        return [expr {$ac - $bc}]
    }
    return [expr {$ar - $br}]
}
