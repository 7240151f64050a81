# Scan flops by odb, because scan_replace fails on ASAP7. Every DFFHQN becomes the SDFH of its
# drive strength. Both have only QN, so no output changes polarity. SE goes to scan_en, and SI is
# tied low until the chains are stitched by location after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set si_tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
set si_tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set si_tie [odb::dbInst_create $block [$db findMaster $si_tie_cell] scan_si_tie]
set si_low [odb::dbNet_create $block scan_si_low]
[$si_tie findITerm $si_tie_pin] connect $si_low

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $si_low
    incr swapped
}

# Chain stitching by location replaces the SI ties after global placement.
set plain_flops 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
if {$plain_flops} {
    error "scan_swap: $plain_flops flops have no scan twin"
}
puts "scan_swap: $swapped flops replaced by SDFH"
