# Pin placement from the team's pin order file, on free routing tracks clear of the power straps

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# signal ports by bus
set buses {}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    dict set unplaced $name 1
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses $base [list $bit $name]
    } else {
        dict lappend buses $name [list 0 $name]
    }
}

# pin order
set order_file [open $::env(PIN_ORDER_FILE)]
set lines {}
set named_bits {}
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

# Tracks under a power strap of the pin layer are taken, so that no pin faces a strap.
set taken {}
foreach edge {north south west east} {
    if {$edge in {north south}} {
        set layer [$tech findLayer $::env(PIN_LAYER_VERTICAL)]
        lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
    } else {
        set layer [$tech findLayer $::env(PIN_LAYER_HORIZONTAL)]
        lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    }
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} {
                    continue
                }
                if {$edge in {north south}} {
                    set first [expr {int(ceil(double([$box xMin] - $clearance - $origin) / $step))}]
                    set last [expr {int(floor(double([$box xMax] + $clearance - $origin) / $step))}]
                } else {
                    set first [expr {int(ceil(double([$box yMin] - $clearance - $origin) / $step))}]
                    set last [expr {int(floor(double([$box yMax] + $clearance - $origin) / $step))}]
                }
                for {set track $first} {$track <= $last} {incr track} {
                    dict set taken $edge,$track 1
                }
            }
        }
    }
}

foreach line $lines {
    lassign $line edge from to
    set names {}
    foreach token [lrange $line 3 end] {
        if {[dict exists $named_bits $token]} {
            lappend names $token
        } elseif {[dict exists $buses $token]} {
            foreach bit [lsort -integer -index 0 [dict get $buses $token]] {
                if {![dict exists $named_bits [lindex $bit 1]]} {
                    lappend names [lindex $bit 1]
                }
            }
        } else {
            error "pins: $token in $::env(PIN_ORDER_FILE) is no port of the design"
        }
    }

    switch $edge {
        north - south {
            set layer [$tech findLayer $::env(PIN_LAYER_VERTICAL)]
            lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
            set low [$die xMin]
            set high [$die xMax]
        }
        west - east {
            set layer [$tech findLayer $::env(PIN_LAYER_HORIZONTAL)]
            lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
            set low [$die yMin]
            set high [$die yMax]
        }
        default {
            error "pins: unknown edge $edge"
        }
    }
    set edge_coordinate [$die [dict get {north yMax south yMin west xMin east xMax} $edge]]

    set pin_width [expr {double([$layer getWidth]) / $dbu}]
    set pin_length 0.4
    set count [llength $names]
    for {set i 0} {$i < $count} {incr i} {
        set name [lindex $names $i]
        if {![dict exists $unplaced $name]} {
            error "pins: $name is placed twice"
        }
        set target [expr {$low + ($high - $low) * ($from + ($to - $from) * ($i + 0.5) / $count)}]
        set nearest [expr {int(round(double($target - $origin) / $step))}]
        set track ""
        for {set shift 0} {$shift < 200} {incr shift} {
            foreach candidate [list [expr {$nearest + $shift}] [expr {$nearest - $shift}]] {
                if {$track eq "" && ![dict exists $taken $edge,$candidate]} {
                    set track $candidate
                }
            }
            if {$track ne ""} break
        }
        if {$track eq ""} {
            error "pins: no free track for $name"
        }
        dict set taken $edge,$track 1
        set along [expr {double($origin + $track * $step) / $dbu}]
        set inward [dict get {north -1 south 1 west 1 east -1} $edge]
        set across [expr {double($edge_coordinate) / $dbu + $inward * $pin_length / 2}]
        if {$edge in {north south}} {
            place_pin -pin_name $name -layer [$layer getName] -location [list $along $across] \
                -pin_size [list $pin_width $pin_length] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer [$layer getName] -location [list $across $along] \
                -pin_size [list $pin_length $pin_width] -force_to_die_boundary
        }
        dict unset unplaced $name
    }
}

if {[dict size $unplaced]} {
    error "pins: no place in $::env(PIN_ORDER_FILE) for [dict keys $unplaced]"
}
