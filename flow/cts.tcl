# Hulun-XMV clock trees: clk and hclk, the SRAM clock pins hung on the register tree, then timing repair

set input_db $::env(RESULTS_DIR)/place.odb
source flow/load.tcl
source flow/clock_slew.tcl
set block [ord::get_db_block]

# The tree builder would put the twenty SRAM clock pins on a macro tree of their own, clocked
# well apart from the registers. They leave the clock net until the register tree stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getName] ne "clk"} {
            error "cts: [$inst getName] is not clocked by the clk port"
        }
        $pin disconnect
        lappend sram_pins $pin
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins held off the tree"

# Clock wires are estimated on M5, which carries the tree's long runs, not at the platform's
# average of all layers.
set_wire_rc -clock -layer M5

# The tree builder's dummy loads name an SLVT inverter that it then cannot place (CTS-0118), so
# it balances without them.
set tag $::env(PRIMARY_VT_TAG)
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$tag \
    -buf_list [list BUFx4_ASAP7_75t_$tag BUFx8_ASAP7_75t_$tag BUFx12_ASAP7_75t_$tag] \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

source flow/scan_reorder.tcl

# Each SRAM clock pin joins the nearest ungated leaf net of clk, so that it is clocked with its
# neighbouring registers. A leaf takes one SRAM at most, since each clock pin is 25 fF, as much
# as fifty flops.
proc cts_ungated_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend leaves {*}[cts_ungated_leaves [$out getNet]]
            }
        } elseif {[string match $::env(SCAN_FLOP_PATTERN) $master]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves $net
    }
    return $leaves
}

set leaf_points {}
foreach net [cts_ungated_leaves [[$block findBTerm clk] getNet]] {
    lassign [[cts_driver $net] getAvgXY] found x y
    lappend leaf_points [list $net $x $y]
}
if {![llength $leaf_points]} {
    error "cts: no ungated leaf of the clk tree"
}
set taken {}
foreach pin $sram_pins {
    lassign [$pin getAvgXY] found px py
    set best ""
    set best_distance -1
    foreach point $leaf_points {
        lassign $point net x y
        if {[dict exists $taken [$net getName]]} {
            continue
        }
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    dict set taken [$best getName] 1
    puts [format "cts: %s clk on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] \
        [expr {$best_distance / double([$block getDefUnits])}]]
}

# Timing repair runs in a session of its own: after the chains are rewired and their spare
# buffers removed, repair_design crashed in this one (signal 11 in RepairDesign::repairDriver).
write_db $::env(RESULTS_DIR)/cts_tree.odb
