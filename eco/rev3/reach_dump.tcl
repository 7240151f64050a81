# Spare reach: placed standard cells with their setup slack at SS, and the spare cells

set database $::env(REACH_DB)
set out_dir $::env(REACH_OUT)
file mkdir $out_dir
file delete -force $out_dir/cells.tsv $out_dir/spares.tsv

# Placement estimates serve only the self-test on the placed database, which has no SPEF.
set estimate [expr {[info exists ::env(REACH_ESTIMATE)] && $::env(REACH_ESTIMATE) eq "1"}]
set spef [expr {[info exists ::env(REACH_SPEF)] ? $::env(REACH_SPEF) : ""}]
if {!$estimate && ($spef eq "" || ![file isfile $spef])} {
    error "reach_dump: no SPEF at '$spef'; the slacks are read only from extracted parasitics"
}

# The placed database has no clock tree, so its clocks stay ideal. With the tree flag set, the
# constraints would propagate them from the ports and measure budgets from those latencies.
set input_db $database
if {!$estimate} {
    set ::clock_tree_built 1
}
source flow/load.tcl

# parasitics
if {$estimate} {
    estimate_parasitics -placement
    set parasitics "placement estimates (REACH_ESTIMATE=1); every slack is an estimate"
} else {
    set_propagated_clock [all_clocks]
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set parasitics $spef

    # A SPEF of another layout leaves the nets that differ without parasitics. Drivers without a
    # load, such as the spares' open outputs, are not counted.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [split [sta::redirect_string_end] \n]
    set listed 0
    set found 0
    set missing {}
    foreach line $annotation {
        if {[regexp {^Found ([0-9]+) (?:partially )?unannotated drivers\.$} $line -> count]} {
            incr found $count
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        incr listed
        set port [[ord::get_db_block] findBTerm $name]
        if {$port ne "NULL"} {
            set net [$port getNet]
        } elseif {[get_pins -quiet $name] ne ""} {
            set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        } else {
            error "reach_dump: cannot read the parasitic annotation report at '$line'"
        }
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        foreach bterm [$net getBTerms] {
            incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
        }
        if {$loads} {
            lappend missing $name
        }
    }
    if {$listed != $found} {
        error "reach_dump: the parasitic annotation report counts $found drivers and lists $listed"
    }
    if {[llength $missing]} {
        error "reach_dump: $spef leaves [llength $missing] driven nets of $database without parasitics: [lrange $missing 0 9]"
    }
}

if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "reach_dump: the time unit is [sta::unit_scale time] s, not 1 ps"
}

# placed cells and spares
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set fill_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)]
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_FEEDTHRU ENDCAP_PRE ENDCAP_POST \
    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cells {}
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || [$master getName] in $fill_cells || $type in $physical_types} {
        continue
    }
    if {$type ni $logic_types} {
        error "reach_dump: [$inst getName] has master [$master getName] of class $type, neither logic nor physical-only"
    }
    if {![$inst isPlaced]} {
        error "reach_dump: [$inst getName] is not placed"
    }
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    } else {
        lappend cells $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [format "%.3f\t%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Worst setup slack at the slow corner over the cell's pins. Pin properties give the worst over
# every corner, so the slow corner's figures come from its own slack report; they can never be
# worse than the property. Pins in the clock network are left out, because OpenSTA gives a
# register's clock pin a slack thousands of ps off the paths that start there.
set slow [sta::find_scene slow]
if {$slow eq "NULL"} {
    error "reach_dump: no corner named slow"
}
report_worst_slack -max -digits 1
set slack_of {}
foreach pin [get_pins -of_objects [get_cells *]] {
    if {[sta::is_clock $pin]} {
        continue
    }
    sta::redirect_string_begin
    sta::report_slack_wrt_clks $pin $slow 0 3
    set report [sta::redirect_string_end]
    set worst ""
    foreach line [split [string trim $report] \n] {
        if {![regexp {^\(\S+ [\^v]\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> - rise - fall]} {
            error "reach_dump: cannot read the slack report of [get_full_name $pin]: '$line'"
        }
        foreach value [list $rise $fall] {
            if {$value eq "---"} {
                continue
            }
            if {![string is double -strict $value]} {
                error "reach_dump: cannot read the slack report of [get_full_name $pin]: '$line'"
            }
            if {$worst eq "" || $value < $worst} {
                set worst $value
            }
        }
    }
    set every_corner [get_property $pin slack_max]
    if {$worst eq "" && $every_corner ne "INF" && abs($every_corner) < 1e20} {
        error "reach_dump: [get_full_name $pin] has setup slack $every_corner ps but none at the slow corner"
    }
    if {$worst ne "" && $worst < $every_corner - 0.01} {
        error "reach_dump: [get_full_name $pin] reads $worst ps at the slow corner, below $every_corner ps over every corner"
    }
    if {$worst eq ""} {
        continue
    }
    set name [[sta::sta_to_db_inst [sta::Pin_instance $pin]] getName]
    if {![dict exists $slack_of $name] || $worst < [dict get $slack_of $name]} {
        dict set slack_of $name $worst
    }
}

# outputs
set timed 0
set stream [open $out_dir/cells.tsv.part w]
puts $stream "# placed standard cells of $database, without filler, tap, physical-only, macro and spare cells"
puts $stream "# parasitics: $parasitics"
puts $stream "# slack: worst setup slack at the slow corner over the cell's pins outside the clock network, ps"
puts $stream "instance\tmaster\tx_um\ty_um\tslack_ps"
foreach inst $cells {
    set name [$inst getName]
    set slack none
    if {[dict exists $slack_of $name]} {
        set slack [format %.3f [dict get $slack_of $name]]
        incr timed
    }
    puts $stream "$name\t[[$inst getMaster] getName]\t[centre $inst]\t$slack"
}
close $stream

# A spare's inputs must all be on its island's tie net and its outputs drive nothing.
set stream [open $out_dir/spares.tsv.part w]
puts $stream "# spare cells of $database"
puts $stream "instance\tmaster\tx_um\ty_um\tisland\tkind\tuntied_inputs\tused_outputs"
foreach inst $spares {
    set name [$inst getName]
    if {![regexp {^spare_([if][0-9]+)_(tie|([a-z0-9]+)_[0-9]+)$} $name -> island suffix kind]} {
        error "reach_dump: $name is not named spare_<island>_<kind>_<n> or spare_<island>_tie"
    }
    if {$suffix eq "tie"} {
        set kind tie
    }
    set untied 0
    set used 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            set tied 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[[$other getInst] getName] eq "spare_${island}_tie" && [$other isOutputSignal]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                incr untied
            }
        } elseif {$kind ne "tie" && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            incr used
        }
    }
    puts $stream "$name\t[[$inst getMaster] getName]\t[centre $inst]\t$island\t$kind\t$untied\t$used"
}
close $stream

file rename -force $out_dir/cells.tsv.part $out_dir/cells.tsv
file rename -force $out_dir/spares.tsv.part $out_dir/spares.tsv
puts "reach_dump: [llength $cells] cells and [llength $spares] spare cells of $database in $out_dir,\
    $timed cells with a setup path at SS"
