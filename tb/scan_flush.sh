#!/bin/bash
# Scan flush of a gate-level xmv netlist through every chain
set -uo pipefail

if [[ $# -ne 3 ]]; then
    echo "usage: $0 NETLIST CHAIN_REPORT WORK_DIR"
    exit 1
fi
netlist=$1
report=$2
work=$3
jobs=${SCAN_FLUSH_JOBS:-4}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
start=$(date +%s)

for input in "$netlist" "$report"; do
    if [[ ! -s $input ]]; then
        echo "scan_flush: FAIL $input is missing or empty"
        exit 1
    fi
done

# The flow rewrites its results, so the run works on copies.
mkdir -p "$work"
rm -rf "$work/obj"
rm -f "$work/flush.log"
cp "$netlist" "$work/xmv.v"
cp "$report" "$work/scan_chains.rpt"
echo "scan_flush: $netlist and $report copied to $work"

# chain table, netlist trace and clock gate models
tb/scan_chains.py "$work/xmv.v" "$work/scan_chains.rpt" "$kit/lib/NLDM" tb/models/ICGx2_ASAP7_75t_L.sv "$work"
trace_status=$?
if [[ $trace_status -ne 0 && $trace_status -ne 3 ]]; then
    echo "scan_flush: FAIL the netlist or the chain report cannot be read"
    exit 1
fi

# cell models from the kit Liberty
liberty=""
for vt in LVT SLVT RVT; do
    for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                 OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
        liberty+="read_liberty -ignore_miss_func $kit/lib/NLDM/asap7sc7p5t_$group; "
    done
done
if ! yosys -q -l "$work/cells.log" -p "$liberty write_verilog -noattr $work/cells.v" > /dev/null; then
    echo "scan_flush: FAIL cell models, see $work/cells.log"
    exit 1
fi

# The shift runs for well under a second, so the C++ is compiled without optimization to
# shorten the build.
timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module xmv_scan_tb -Mdir "$work/obj" \
    "$work/cells.v" "$work/clock_gates.sv" "$work/physical_cells.sv" \
    tb/models/fakeram7_128x64.sv "$kit/verilog/fakeram_256x128.v" \
    "$work/xmv.v" tb/xmv_scan_tb.sv > "$work/build.log" 2>&1
if [[ $? -ne 0 ]]; then
    echo "scan_flush: FAIL the netlist does not elaborate, see $work/build.log"
    grep -m 5 '%Error' "$work/build.log"
    exit 1
fi
built=$(date +%s)
echo "scan_flush: built in $((built - start)) s"

# shift
timeout 600 "$work/obj/Vxmv_scan_tb" +chains="$work/chains.txt" > "$work/flush.log" 2>&1
shift_status=$?
cat "$work/flush.log"
echo "scan_flush: shift simulated in $(($(date +%s) - built)) s"

passed=$(grep -c '^chain .*: PASS' "$work/flush.log")
if [[ $shift_status -ne 0 ]] || ! grep -q '^scan flush PASS' "$work/flush.log" || [[ $passed -ne 17 ]]; then
    echo "scan_flush: FAIL, $passed of 17 chains shift correctly"
    exit 1
fi
if [[ $trace_status -ne 0 ]]; then
    echo "scan_flush: FAIL, every chain shifts but the netlist trace disagrees with the report"
    exit 1
fi
echo "scan_flush: PASS, 17 chains shift correctly and match the report"
