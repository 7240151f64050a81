#!/bin/bash
# Damaged copies of the spare reach check's inputs, written next to each other in FAULT_DIR from a
# run that passed. The check must fail on each one, and for its own reason.
#
# usage: tests/cases/reach_input_faults.sh PASSED_DIR FAULT_DIR

set -o pipefail
passed=$1
faults=$2
python=${PYTHON_EXE:-python3}
cells=$passed/cells.tsv
spares=$passed/spares.tsv
if [ ! -s "$cells" ] || [ ! -s "$spares" ]; then
    echo "reach input faults: no cells.tsv and spares.tsv in '$passed'"
    exit 1
fi
rm -rf "$faults"
mkdir -p "$faults"

island=$(awk -F'\t' '$6 == "tie" {print $5; exit}' "$spares")
nand2=$(awk -F'\t' '$6 == "nand2" {print $1; exit}' "$spares")
inverter=$(awk -F'\t' '$6 == "inv" {print $1; exit}' "$spares")
if [ -z "$island" ] || [ -z "$nand2" ] || [ -z "$inverter" ]; then
    echo "reach input faults: $spares has no tie cell, nand2 or inv spare to damage"
    exit 1
fi

copy() {
    mkdir -p "$faults/$1"
    cp "$cells" "$spares" "$faults/$1/"
}

failures=0
cases=0
expect_fail() {
    local name=$1 expected=$2
    cases=$((cases + 1))
    if "$python" eco/rev3/reach.py "$faults/$name/cells.tsv" "$faults/$name/spares.tsv" "$faults/$name.rpt" \
        > "$faults/$name.log" 2>&1; then
        echo "reach passed the damaged input $name"
        failures=$((failures + 1))
    elif ! grep -q -- "$expected" "$faults/$name.log"; then
        tail -n 3 "$faults/$name.log"
        echo "reach failed on $name, but not with '$expected'"
        failures=$((failures + 1))
    else
        echo "$name: $(grep -m 1 -- "$expected" "$faults/$name.log" | sed 's/^ *//')"
    fi
}

# files
mkdir -p "$faults/missing"
expect_fail missing "cannot read $faults/missing/cells.tsv"

copy empty
: > "$faults/empty/cells.tsv"
expect_fail empty "cells.tsv is empty"

copy no_parasitics
grep -v '^# parasitics:' "$cells" > "$faults/no_parasitics/cells.tsv"
expect_fail no_parasitics "no '# parasitics:' line"

copy unparsed
awk 'NR == 100 {sub(/\t[^\t]*$/, "")} {print}' "$cells" > "$faults/unparsed/cells.tsv"
expect_fail unparsed "cells.tsv line 100: cannot read"

copy no_cells
awk '/^#/ || !header {print} !/^#/ {header = 1}' "$cells" > "$faults/no_cells/cells.tsv"
expect_fail no_cells "lists no cells"

copy no_spares
awk '/^#/ || !header {print} !/^#/ {header = 1}' "$spares" > "$faults/no_spares/spares.tsv"
expect_fail no_spares "lists no spare cells"

# spares
copy no_tie
awk -F'\t' -v name="spare_${island}_tie" '$1 != name' "$spares" > "$faults/no_tie/spares.tsv"
expect_fail no_tie "island $island: 0 tie cells, not one"

copy kind_missing
awk -F'\t' '$6 != "xor2"' "$spares" > "$faults/kind_missing/spares.tsv"
expect_fail kind_missing "no spare of kind xor2 in the block"

copy wrong_master
awk -F'\t' -v OFS='\t' -v name="$nand2" '$1 == name {sub(/^NAND2x/, "NOR2x", $2)} {print}' "$spares" \
    > "$faults/wrong_master/spares.tsv"
expect_fail wrong_master "$nand2: master NOR2x"

copy unknown_kind
awk -F'\t' -v OFS='\t' -v name="$inverter" '$1 == name {sub(/_inv_[0-9]+$/, "_nand3_0", $1); $6 = "nand3"} {print}' \
    "$spares" > "$faults/unknown_kind/spares.tsv"
expect_fail unknown_kind "unknown kind nand3"

copy untied
awk -F'\t' -v OFS='\t' -v name="$nand2" '$1 == name {$7 = 2} {print}' "$spares" > "$faults/untied/spares.tsv"
expect_fail untied "$nand2: 2 inputs not on the tie net"

if [ "$failures" -ne 0 ]; then
    echo "reach input faults: $failures of $cases damaged inputs were not failed for their fault"
    exit 1
fi
echo "reach failed on each of the $cases damaged inputs, as it must"
