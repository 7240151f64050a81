#!/bin/bash
# Cell counts of the synthesized netlist, from yosys' stat report
set -euo pipefail

awk '
    $3 ~ /_ASAP7_75t_/ || $3 ~ /^fakeram/ {
        cells += $1
        if ($3 ~ /^fakeram/) macros += $1
        if ($3 ~ /^(DFF|SDF)/) flops += $1
        if ($3 ~ /^ICG/) gates += $1
        if ($3 ~ /_ASAP7_75t_SL$/) slvt += $1
    }
    /Chip area for module/ {
        area = $NF
    }
    END {
        if (cells == 0 || area == "") {
            print "cell_count: no cell table or chip area in the report" > "/dev/stderr"
            exit 1
        }
        standard = cells - macros
        printf "standard cells            %d\n", standard
        printf "flops                     %d\n", flops
        printf "clock gates               %d\n", gates
        printf "SLVT cells                %d (%.1f%% of standard cells)\n", slvt, 100 * slvt / standard
        printf "SRAM macros               %d\n", macros
        printf "standard cell area um2    %s\n", area
    }
' "$1"
