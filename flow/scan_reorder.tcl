# Scan chains reordered by clock leaf once the tree is built
#
# A chain keeps the flops that stitching gave it, but now visits them leaf by leaf, so that
# nearly every shift path joins two flops on one leaf net and needs no hold buffer. The leaves
# of a chain run up the west half of its stripe and down the east half, as at stitching, so
# that both ends stay near the scan ports. The chain's input net and the buffer in front of its
# output port are kept. Buffers that served only the old shift paths are removed.

set block [ord::get_db_block]
set band_height [expr {4 * 0.270 * [$block getDefUnits]}]

proc reorder_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# chains as stitched
set chains {}
set stitched [open $::env(BUILD_DIR)/scan_chains_place.rpt]
foreach line [split [read $stitched] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set flops {}
    foreach name [lrange $line 4 end] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan_reorder: no flop $name"
        }
        lappend flops $inst
    }
    if {[llength $flops] != [lindex $line 3]} {
        error "scan_reorder: chain [lindex $line 0] lists [llength $flops] of [lindex $line 3] flops"
    }
    lappend chains $flops
}
close $stitched
if {[llength $chains] != 17} {
    error "scan_reorder: [llength $chains] chains in $::env(BUILD_DIR)/scan_chains_place.rpt"
}

set report [open $::env(BUILD_DIR)/scan_chains.rpt w]
puts $report "# scan chains reordered by flow/scan_reorder.tcl: chain, port in, port out, length, flops in shift order"
set k 0
set cross_leaf 0
foreach chain $chains {
    # The chain's ends: the net into its first SI, and the input of the buffer that drives
    # scan_out[k]. Only that buffer is moved. Buffers between it and the old last flop can also
    # drive functional loads, so they stay on their nets, and the cleanup below removes them
    # only if nothing else is left on them.
    set head_net [[[lindex $chain 0] findITerm SI] getNet]
    set driver [reorder_driver [[$block findBTerm "scan_out\[$k\]"] getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_reorder: scan_out\[$k\] is not driven by a buffer"
    }
    set tail_pin [[$driver getInst] findITerm A]

    # leaves, each with the mean place of its flops
    set leaves {}
    foreach flop $chain {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set points {}
    dict for {leaf flops} $leaves {
        set sx 0
        set sy 0
        foreach flop $flops {
            lassign [$flop getLocation] x y
            incr sx $x
            incr sy $y
        }
        lappend points [list $leaf [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach point $points {
        if {[lindex $point 1] < $middle} {
            lappend west $point
        } else {
            lappend east $point
        }
    }
    set order {}
    foreach point [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]] {
        set flops {}
        foreach flop [dict get $leaves [lindex $point 0]] {
            lassign [$flop getLocation] x y
            lappend flops [list $flop [expr {int($y / $band_height)}] $x]
        }
        foreach item [lsort -integer -index 2 [lsort -integer -index 1 $flops]] {
            lappend order [lindex $item 0]
        }
    }
    if {[regexp {(^|\.)u_\w*sync\w*\.(first_stage|rst_n_first)} [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    # rewire
    foreach flop $chain {
        [$flop findITerm SI] disconnect
    }
    $tail_pin disconnect
    set net $head_net
    set previous_leaf ""
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr cross_leaf
        }
        set previous_leaf $leaf
        set net [[$flop findITerm QN] getNet]
    }
    $tail_pin connect $net
    puts $report "$k scan_in\[$k\] scan_out\[$k\] [llength $order] [lmap flop $order {$flop getName}]"
    incr k
}
close $report

# buffers and nets left with no load
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
            continue
        }
        set in [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        foreach net [list $out $in] {
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr removed
        set found 1
    }
}
puts "scan_reorder: [llength $chains] chains reordered by leaf, $cross_leaf shift paths between leaves, $removed buffers removed"
