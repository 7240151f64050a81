# Hulun-XMV synthesis (yosys)
yosys -import

set top $::env(DESIGN_NAME)
set out $::env(BUILD_DIR)

# cells and macros as black boxes
foreach lib $::env(SYNTH_LIB_FILES) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# sources
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# generic synthesis
set synth_args [list {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $top -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# full adders only when a map is given
if {$::env(ADDER_MAP_FILE) ne ""} {
    extract_fa
    techmap -map $::env(ADDER_MAP_FILE)
    techmap
    opt -fast -purge
}

# latches and flops, named after their registers while those still drive them
yosys rename -wire -suffix _reg t:\$_*DFF*
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}
techmap -map $::env(PLATFORM_DIR)/yoSys/cells_latch_$::env(PRIMARY_VT_TAG).v
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt
setundef -zero

# The clock period for ABC comes from the functional SDC.
set sdc [open $::env(SDC_FUNC)]
if {![regexp {create_clock -name clk -period ([0-9.]+)} [read $sdc] -> period]} {
    error "no clk period in $::env(SDC_FUNC)"
}
close $sdc

# logic mapping
set libs {}
foreach lib $::env(SYNTH_LIB_FILES) {
    lappend libs -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
set script [expr {$::env(ABC_AREA) ? "abc_area.script" : "abc_speed.script"}]
abc -script $::env(FLOW_HOME)/scripts/$script {*}$libs {*}$dont_use -constr $out/abc.constr -D $period

# clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $out/synth_check.rpt check
check -assert -mapped

# The report's area is that of the standard cells: macros are counted, and sized from their LEF later.
set std_libs {}
foreach lib $::env(SYNTH_LIB_FILES) {
    if {![string match *fakeram* $lib]} {
        lappend std_libs -liberty $lib
    }
}
tee -o $out/synth_stat.rpt stat {*}$std_libs
write_verilog -noattr -noexpr -nohex -nodec $::env(RESULTS_DIR)/synth.v
