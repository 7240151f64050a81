# Region of the store port's registers along the east edge
#
# st_ready selects every st_* register bit, so its tree has to reach all of them within the
# 420 ps that its input budget leaves. Left to the placer, most st_data registers follow their
# data to the west and the tree crosses the block (R11's first route missed setup by 21.9 ps
# there). They are kept in a fence beside the store pins instead, the same height as the pins'
# span and as wide as their area needs at a quarter density, since the padded registers and the
# row-end taps leave room for only three a row there.

set block [ord::get_db_block]
set core [$block getCoreArea]

proc store_is_register {inst} {
    return [string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]
}

# registers that st_ready reaches and registers that drive the st_* outputs
set members {}
set seen {}
set nets [list [[$block findBTerm st_ready] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        if {[store_is_register $inst]} {
            dict set members [$inst getName] $inst
        } elseif {![[$inst getMaster] isBlock]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
}
set low [$core yMax]
set high [$core yMin]
foreach bterm [$block getBTerms] {
    if {![string match st_* [$bterm getName]]} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set low [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
        }
    }
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            if {[store_is_register $inst]} {
                dict set members [$inst getName] $inst
            } else {
                foreach in [$inst getITerms] {
                    if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                        lappend nets [$in getNet]
                    }
                }
            }
        }
    }
}

# the fence, rounded to whole rows and sites
set area 0
foreach inst [dict values $members] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set low [expr {max([$core yMin], $low - $low % $row_height)}]
set high [expr {min([$core yMax], $high + $row_height - $high % $row_height)}]
set width [expr {int(ceil($area / 0.25 / ($high - $low) / $site_width)) * $site_width}]
set region [odb::dbRegion_create $block store_port]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - $width}] $low [$core xMax] $high
set group [odb::dbGroup_create $region store_port]
foreach inst [dict values $members] {
    $group addInst $inst
}
puts [format "store_region: %d registers, %.1f um2, fence %.2f by %.2f um on the east edge" \
    [dict size $members] [expr {$area / 1e6}] [expr {$width / 1000.0}] [expr {($high - $low) / 1000.0}]]
