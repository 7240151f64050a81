# Scan chains by location, after global placement: sixteen clk chains and one hclk chain.
#
# Each flop's domain is the clock port that its CLK pin reaches, through the clock gates. The clk
# flops are cut into sixteen vertical stripes of equal count, ordered by x. A chain runs up the
# west half of its stripe and down the east half, in serpentine bands, so that both of its ends
# lie near the south edge, where the scan ports are. The hclk flops form one chain by nearest
# neighbour from the south-east corner. SDFH has only QN, so a chain inverts at every flop: the
# shift simulation allows for that. No chain ends on the first stage of a synchronizer.
#
# Scan input k drives the SI of the chain's first flop, and the last flop's QN drives the buffer
# that the netlist had between a tie cell and scan output k. The SI tie and the output ties go.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clk_chains 16
set band_height [expr {4 * 0.270 * $dbu}]

# the clock port behind a clock pin, through clock gates
proc scan_clock_port {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set iterm [[$driver getInst] findITerm CLK]
    }
    return ""
}

# first stages of the synchronizers: flops whose only load is another flop's D, in a synchronizer
proc scan_first_stage {inst} {
    return [regexp {(^|\.)u_\w*sync\w*\.(first_stage|rst_n_first)} [$inst getName]]
}

set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {![string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]} {
        continue
    }
    set port [scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', neither clk nor hclk"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $inst $x $y]
}

# a serpentine through the flops, in bands of rows; upward from the south, or downward
proc scan_serpentine {items band upward} {
    set banded {}
    foreach item $items {
        lassign $item inst x y
        lappend banded [list [expr {int($y / $band)}] $x $y $inst]
    }
    set order {}
    set ordered_bands [lsort -integer -unique [lmap item $banded {lindex $item 0}]]
    if {!$upward} {
        set ordered_bands [lreverse $ordered_bands]
    }
    set east 1
    foreach b $ordered_bands {
        set members [lsort -real -index 1 [lsearch -all -inline -index 0 $banded $b]]
        if {!$east} {
            set members [lreverse $members]
        }
        foreach item $members {
            lappend order [lindex $item 3]
        }
        set east [expr {!$east}]
    }
    return $order
}

# nearest neighbour from a start point
proc scan_nearest {items x0 y0} {
    set order {}
    set left $items
    while {[llength $left]} {
        set best 0
        set best_d -1
        set index 0
        foreach item $left {
            set d [expr {abs([lindex $item 1] - $x0) + abs([lindex $item 2] - $y0)}]
            if {$best_d < 0 || $d < $best_d} {
                set best $index
                set best_d $d
            }
            incr index
        }
        set item [lindex $left $best]
        lappend order [lindex $item 0]
        lassign $item -> x0 y0
        set left [lreplace $left $best $best]
    }
    return $order
}

set chains {}
set clk_flops [lsort -real -index 1 [dict get $flops clk]]
set total [llength $clk_flops]
for {set k 0} {$k < $clk_chains} {incr k} {
    set first [expr {$k * $total / $clk_chains}]
    set last [expr {($k + 1) * $total / $clk_chains - 1}]
    set stripe [lrange $clk_flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set west [lrange $stripe 0 [expr {$half - 1}]]
    set east [lrange $stripe $half end]
    lappend chains [concat [scan_serpentine $west $band_height 1] [scan_serpentine $east $band_height 0]]
}
set die_box [$block getDieArea]
lappend chains [scan_nearest [dict get $flops hclk] [$die_box xMax] [$die_box yMin]]

# No chain ends on a synchronizer's first stage: swap it with the flop before it.
set fixed {}
foreach chain $chains {
    if {[scan_first_stage [lindex $chain end]]} {
        set chain [concat [lrange $chain 0 end-2] [list [lindex $chain end] [lindex $chain end-1]]]
    }
    if {[scan_first_stage [lindex $chain end]]} {
        error "scan_stitch: a chain still ends on [[lindex $chain end] getName]"
    }
    lappend fixed $chain
}
set chains $fixed

# the net on a pin, made if there is none
proc scan_net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(BUILD_DIR)/scan_chains_place.rpt w]
puts $report "# scan chains written by flow/scan_stitch.tcl: chain, port in, port out, length, flops in shift order"
set k 0
foreach chain $chains {
    set in_port [$block findBTerm "scan_in\[$k\]"]
    set out_port [$block findBTerm "scan_out\[$k\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan_stitch: no port scan_in\[$k\] or scan_out\[$k\]"
    }
    set si_net [$in_port getNet]
    if {$si_net eq "NULL"} {
        set si_net [odb::dbNet_create $block "scan_in\[$k\]"]
        $in_port connect $si_net
    }
    foreach flop $chain {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $si_net
        set si_net [scan_net_of $block [$flop findITerm QN] "scan_chain_${k}_[$flop getName]"]
    }

    # the buffer before scan_out[k] loses its tie cell and takes the chain's last QN
    set out_net [$out_port getNet]
    set buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_stitch: scan_out\[$k\] is not driven by a buffer"
    }
    set buffer_in [$buffer findITerm A]
    set tie_net [$buffer_in getNet]
    $buffer_in disconnect
    foreach iterm [$tie_net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIELO* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$tie_net getITerms]]} {
        error "scan_stitch: the tie net of scan_out\[$k\] has other loads"
    }
    odb::dbNet_destroy $tie_net
    $buffer_in connect $si_net

    puts $report "$k scan_in\[$k\] scan_out\[$k\] [llength $chain] [lmap flop $chain {$flop getName}]"
    incr k
}
close $report

# the SI tie goes once no pin is left on it
set si_low [$block findNet scan_si_low]
if {[llength [$si_low getITerms]] != 1} {
    error "scan_stitch: [expr {[llength [$si_low getITerms]] - 1}] SI pins are still tied low"
}
odb::dbInst_destroy [$block findInst scan_si_tie]
odb::dbNet_destroy $si_low

set lengths [lmap chain $chains {llength $chain}]
puts "scan_stitch: [llength $chains] chains, clk lengths [lrange $lengths 0 end-1], hclk length [lindex $lengths end]"
