# Hand-off views of the final database at one corner

read_db $::env(RESULTS_DIR)/final.odb
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# Parasitics from the kit's extraction rules. OpenRCX reads the via resistance (ohm per cut)
# from the technology, which the kit's setRC.tcl gives only to the estimates.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/xmv_$corner.spef
read_spef $views/xmv_$corner.spef

# The model describes the block from its pins. The ports' driving cell and loads in the func
# constraints stand for the chip, which times its own. write_timing_model would count the
# driving cell on clk into every arc, the input load into each pin's capacitance and the output
# load twice into each table, so they are left out and every input gets an ideal edge.
set sdc_in [open $::env(SDC_FUNC)]
set sdc_lines [split [read $sdc_in] \n]
close $sdc_in
set kept [lsearch -all -inline -not -regexp $sdc_lines {^\s*(set_driving_cell|set_load)\s}]
if {[llength $kept] + 3 != [llength $sdc_lines]} {
    error "views: $::env(SDC_FUNC) no longer sets the port drivers and loads on three lines"
}
set model_out [file tempfile model_sdc xmv_model.sdc]
puts $model_out [join $kept \n]
close $model_out

set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]

write_timing_model -library_name xmv_$corner $views/xmv_$corner.lib

if {!$::env(VIEW_FIRST)} {
    exit
}

# netlist with the scan chains, without fillers and taps
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $views/xmv.v

# constraints of both modes in their budget form, as sign-off reads them
file copy -force $::env(SDC_FUNC) $views/xmv_func.sdc
file copy -force $::env(SDC_SHIFT) $views/xmv_shift.sdc

# LEF abstract. The tool's pins are kept, and its obstructions are replaced by our own.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set lef_raw [file tempfile lef_raw_path xmv_raw.lef]
close $lef_raw
write_abstract_lef -bloat_occupied_layers $lef_raw_path
set lef_in [open $lef_raw_path]
set lef [read $lef_in]
close $lef_in
file delete $lef_raw_path
if {![regexp -indices {\n  OBS\n.*?\n  END\n(?=END xmv\n)} $lef obstruction_span]} {
    error "views: no obstruction section in the abstract that write_abstract_lef wrote"
}

# The parts of an outline {x0 y0 x1 y1} that no keep-out covers, as rectangles in bands
# along y
proc free_rectangles {outline keepouts} {
    lassign $outline x_low y_low x_high y_high
    set edges [list $y_low $y_high]
    foreach box $keepouts {
        lappend edges [lindex $box 1] [lindex $box 3]
    }
    set edges [lsort -integer -unique $edges]
    set rectangles {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set taken {}
        foreach box $keepouts {
            if {[lindex $box 1] < $high && [lindex $box 3] > $low} {
                lappend taken [list [lindex $box 0] [lindex $box 2]]
            }
        }
        set x $x_low
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span from to
            if {$from > $x} {
                lappend rectangles [list $x $low $from $high]
            }
            set x [expr {max($x, $to)}]
        }
        if {$x < $x_high} {
            lappend rectangles [list $x $low $x_high $high]
        }
    }
    return $rectangles
}

# Signal routing, rails and the M8 straps cover the whole block, so M1 to M8 are obstructed over
# the outline. Each signal pin keeps a channel to the edge, as wide as the pin plus the
# spacing that a wide shape needs on either side, so that the chip's wire can reach it. M9
# holds only the supply straps, which are pins, and the gaps between them are narrower than
# the spacing that the straps need, so M9 has no obstruction.
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions "\n  OBS\n"
foreach name {M1 M2 M3 M4 M5 M6 M7 M8} {
    set layer [$tech findLayer $name]
    set keepouts {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $layer} {
                    continue
                }
                set length [expr {max([$box getDX], [$box getDY])}]
                set clearance [$layer getSpacing [$die dy] $length]
                lappend keepouts [list \
                    [expr {max([$die xMin], [$box xMin] - $clearance)}] \
                    [expr {max([$die yMin], [$box yMin] - $clearance)}] \
                    [expr {min([$die xMax], [$box xMax] + $clearance)}] \
                    [expr {min([$die yMax], [$box yMax] + $clearance)}]]
            }
        }
    }

    # Pins of a horizontal layer stand on the west and east edges, so its bands run along x.
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set swapped [lmap box $keepouts {lmap index {1 0 3 2} {lindex $box $index}}]
        set rectangles [free_rectangles [lmap index {1 0 3 2} {lindex $outline $index}] $swapped]
        set rectangles [lmap box $rectangles {lmap index {1 0 3 2} {lindex $box $index}}]
    } else {
        set rectangles [free_rectangles $outline $keepouts]
    }
    append obstructions "    LAYER $name ;\n"
    foreach rectangle $rectangles {
        append obstructions "      RECT [join [lmap value $rectangle {expr {double($value) / $dbu}}]] ;\n"
    }
}
append obstructions "  END\n"

set lef_out [open $views/xmv.lef w]
puts -nonewline $lef_out [string replace $lef {*}$obstruction_span $obstructions]
close $lef_out
