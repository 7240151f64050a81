#!/bin/bash
# Fail when a netlist names the withdrawn fakeram7_64x256 macro
set -uo pipefail

withdrawn=fakeram7_64x256

if [[ $# -eq 0 ]]; then
    echo "check_withdrawn: FAIL no netlist given"
    exit 1
fi

status=0
for netlist in "$@"; do
    if [[ ! -s $netlist ]]; then
        echo "check_withdrawn: FAIL $netlist is missing or empty"
        status=1
        continue
    fi

    # A file that is no Verilog netlist can't be judged.
    if ! zgrep -aqE '^[[:space:]]*module[[:space:]]' "$netlist"; then
        echo "check_withdrawn: FAIL $netlist holds no module"
        status=1
        continue
    fi

    hits=$(zgrep -anw "$withdrawn" "$netlist")
    case $? in
        0)
            echo "check_withdrawn: FAIL $netlist names $withdrawn:"
            echo "$hits" | head -5
            status=1
            ;;
        1)
            echo "check_withdrawn: pass $netlist"
            ;;
        *)
            echo "check_withdrawn: FAIL $netlist could not be read"
            status=1
            ;;
    esac
done
exit $status
