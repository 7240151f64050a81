# Hulun-XMV floorplan: core from the synthesized area, macros by region, taps, power grid and pins

set input_netlist $::env(RESULTS_DIR)/synth.v
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc cell_areas {block} {
    set standard 0.0
    set macro 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDefUnits] ** 2}]
        if {[$master isBlock]} {
            set macro [expr {$macro + $area}]
        } else {
            set standard [expr {$standard + $area}]
        }
    }
    return [list $standard $macro]
}

# scan flops
set unscanned_area [lindex [cell_areas $block] 0]
source flow/scan_swap.tcl
lassign [cell_areas $block] scanned_area macro_area

# The core holds the synthesized cells, grown by the scan swap, and the macros at the starting
# utilization, in a 2.5:1 rectangle whose long side runs west to east.
set report [open $::env(BUILD_DIR)/synth_stat.rpt]
if {![regexp "Chip area for module '\\\\$::env(DESIGN_NAME)': (\\d+\\.?\\d*)" [read $report] -> synth_area]} {
    error "floorplan: no chip area in $::env(BUILD_DIR)/synth_stat.rpt"
}
close $report
set cell_area [expr {$synth_area + $scanned_area - $unscanned_area}]
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set height [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set height [expr {2 * $row_height * round($height / (2 * $row_height))}]
set width [expr {$site_width * round($core_area / $height / $site_width)}]
puts [format "floorplan: cells %.1f um2 (synthesis %.1f, scan %+.1f), macros %.1f um2" \
    $cell_area $synth_area [expr {$scanned_area - $unscanned_area}] $macro_area]
puts [format "floorplan: core from the synthesized area %.3f x %.3f um" $width $height]

# From RTL freeze on, the outline is fixed and the synthesized area only sets the utilization.
if {$::env(CORE_WIDTH) ne ""} {
    set width $::env(CORE_WIDTH)
    set height $::env(CORE_HEIGHT)
}
set starting [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: core %.3f x %.3f um, %.1f um2, starting utilization %.1f%%" \
    $width $height [expr {$width * $height}] $starting]
if {abs($starting - $::env(CORE_UTILIZATION)) > 1.0} {
    error "floorplan: the starting utilization is more than a point away from $::env(CORE_UTILIZATION)%"
}

# The margin keeps the outer rails and their vias inside the die.
set margin $::env(CORE_MARGIN)
set core_right [expr {$margin + $width}]
set core_top [expr {$margin + $height}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $margin $margin $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros by name: line buffer bank and lane, translation unit and way
set buffer_macros {}
set translation_macros {}
set buffer_count 0
set translation_count 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
    }
}
foreach entry [lsort -index 0 $macros] {
    lassign $entry name inst
    switch [[$inst getMaster] getName] {
        fakeram7_128x64 {
            if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank] || ![regexp {lane[^0-9]*([0-9]+)} $name -> lane]} {
                error "floorplan: no bank and lane in line buffer macro $name"
            }
            dict set buffer_macros $lane $bank $inst
            incr buffer_count
        }
        fakeram_256x128 {
            if {![regexp {(src|dst)} $name -> unit] || ![regexp {way[^0-9]*([0-9]+)} $name -> way]} {
                error "floorplan: no unit and way in translation macro $name"
            }
            dict set translation_macros $unit $way $inst
            incr translation_count
        }
    }
}

if {$buffer_count != 16 || $translation_count != 4} {
    error "floorplan: found $buffer_count line buffer and $translation_count translation macros, not 16 and 4"
}

proc snap {value grid} {
    return [expr {$grid * round($value / $grid)}]
}

proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Line buffer in the west: a column per lane and its four banks stacked from bank 0 at the south.
# Lanes 0 and 1, and 2 and 3, face each other across a channel that holds their write registers,
# skid and read multiplexers. The strip at the west edge holds the fabric capture registers.
set halo $::env(MACRO_HALO)
set buffer_strip 9.0
set buffer_channel 20.0
set back_to_back [expr {2 * $halo}]
set buffer_master [[ord::get_db] findMaster fakeram7_128x64]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]

# Each macro's lowest M4 pin lies 0.048 um above its edge. Abutting macros put that pin against the
# blockage of the macro below, which breaks the M4 spacing, so stacked banks are two rows apart.
set stack_pitch [expr {$buffer_height + 2 * $row_height}]
set buffer_bottom [expr {$margin + [snap [expr {($height - 3 * $stack_pitch - $buffer_height) / 2}] $row_height]}]
set x [expr {$margin + [snap $buffer_strip $site_width]}]
foreach lane {0 1 2 3} {
    set orientation [expr {$lane % 2 ? "R0" : "MY"}]
    foreach bank {0 1 2 3} {
        place_sram [dict get $buffer_macros $lane $bank] $x [expr {$buffer_bottom + $bank * $stack_pitch}] $orientation
    }
    set gap [expr {$lane % 2 ? $back_to_back : $buffer_channel}]
    set x [expr {$margin + [snap [expr {$x - $margin + $buffer_width + $gap}] $site_width]}]
}

# Translation against the north edge: the source unit's two ways face each other across the
# channel of their tag compares and key checks, then the destination unit's.
set translation_channel 12.0
set translation_master [[ord::get_db] findMaster fakeram_256x128]
set translation_width [expr {double([$translation_master getWidth]) / $dbu}]
# place_macro puts the pins on M4 tracks, so one track pitch keeps the macro inside the core.
set translation_top [expr {$core_top - double([$translation_master getHeight]) / $dbu - 0.048}]
foreach unit {src dst} {
    foreach way {0 1} {
        set orientation [expr {$way ? "R0" : "MY"}]
        place_sram [dict get $translation_macros $unit $way] $x $translation_top $orientation
        set gap [expr {$way ? $back_to_back : $translation_channel}]
        set x [expr {$margin + [snap [expr {$x - $margin + $translation_width + $gap}] $site_width]}]
    }
}

# Halos are kept by removing the rows within 2 um of a macro. An odb halo as well stalls the
# global placer's density convergence.
cut_rows -halo_width_x $halo -halo_width_y $halo

# taps, with endcaps of the same cell at every row end
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)

source flow/pdn.tcl
source flow/pins.tcl

lassign [cell_areas $block] standard_area macro_area
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
        set tap_area [expr {$tap_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu ** 2}]
    }
}
puts [format "floorplan: utilization %.1f%% without taps, %.1f%% with them" \
    [expr {100 * ($standard_area - $tap_area + $macro_area) / ($width * $height)}] \
    [expr {100 * ($standard_area + $macro_area) / ($width * $height)}]]

write_db $::env(RESULTS_DIR)/floorplan.odb
write_verilog $::env(RESULTS_DIR)/floorplan.v
