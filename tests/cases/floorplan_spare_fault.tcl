# Damaged copy of revision 3's final database: the first spare flip-flop has its clock taken off
# the tie net and joined to the clock leaf of the first working scan flop in the database, as a fix that took
# the spare without splicing it into a chain would leave it. check_floorplan must fail on it.
read_db $::env(CHECK_SPARE_DB)
set block [ord::get_db_block]

set spare ""
foreach inst [$block getInsts] {
    if {$spare eq "" && [string match spare_*_sdfh_* [$inst getName]]} {
        set spare $inst
    }
}
if {$spare eq ""} {
    error "floorplan_spare_fault: no spare flip-flop in $::env(CHECK_SPARE_DB)"
}
set first ""
foreach inst [$block getInsts] {
    if {$first eq "" && ![string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        set first $inst
    }
}
if {$first eq ""} {
    error "floorplan_spare_fault: no working scan flop"
}
# A fix takes the spare off do-not-touch first.
$spare setDoNotTouch 0
[[$spare findITerm CLK] getNet] setDoNotTouch 0
set clock [$spare findITerm CLK]
$clock disconnect
$clock connect [[$first findITerm CLK] getNet]
puts "floorplan_spare_fault: [$spare getName] clocked from [[[$first findITerm CLK] getNet] getName], the leaf of [$first getName]"
write_db [file dirname [file dirname $::env(CHECK_SPARE_DB)]]/floorplan_spare_fault.odb
