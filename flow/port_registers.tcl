# Clock pins of the registers that an input reaches (capture) and that reach an output (launch)

set block [ord::get_db_block]

proc is_register {inst} {
    return [string match $::env(SCAN_FLOP_PATTERN) [[$inst getMaster] getName]]
}

proc is_stop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [string match ICG* [$master getName]]}]
}

proc clock_pin_of {inst} {
    set pin [get_pins -quiet [string map {[ \[ ] \]} [$inst getName]]/CLK]
    if {[llength $pin] != 1} {
        error "port_registers: no clock pin on [$inst getName]"
    }
    return $pin
}

set capture {}
set launch {}
set seen {}
set nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk hclk rst_n scan_en} && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
    }
}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
            lappend capture [clock_pin_of $inst]
        } elseif {![is_stop $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
}

set seen {}
set nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
    }
}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        if {[is_register $inst]} {
            lappend launch [clock_pin_of $inst]
        } elseif {![is_stop $inst]} {
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                    lappend nets [$in getNet]
                }
            }
        }
    }
}
