# Hulun-XMV

Hulun-XMV is the cross-space keyed move engine of one mainframe processor core. It takes
decoded moves whose source and destination each carry their own address-space ID and 4-bit
access key, translates both operands in two 2-way translation caches, applies the
storage-key rules, fetches 256-byte source lines from the cache fabric into an 8 KB line
buffer, rotates and masks the bytes into 32-byte store beats and reports every operation in
order. It is one flat ASAP7 block, `xmv`, clocked at 1.0 GHz, with about 51,000 cells and 20
SRAM macros. The line buffer is built on sixteen `fakeram7_128x64` macros, because the
64x256 macro that it was planned on has been withdrawn.

![Routed block, run R5: wiring on M4 to M7 over the cell and macro outlines](runs/xmv_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## RTL freeze

The RTL is frozen at the commit that adds this section. The outline is fixed with it: die
328.914 by 132.840 um (43,693 um2), core 326.754 by 130.680 um (42,700 um2), 2.50 to 1 with
the long axis west to east, at 46.2% starting utilization (Hulun-XMV specification, RTL
freeze and outline). From here on an RTL change needs a reason from a report, a review or a
failing test. One has been made since: the store port's `st_ready` select, for the setup miss
of R3's sign-off run. It left the outline unchanged and raised the starting utilization to
46.5%.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Beat rate, long moves, line-aligned sources | at least 1.0 beat per cycle | 1.000 | bench test=workload; R5, `signoff` bench gave the same figures (runs/bench.rst, runs/signoff.csv) |
| 256-byte moves, 8 outstanding, 40-cycle fabric | at most 8.0 cycles per move | 8.000 | same |
| Beat latency, fabric to store pins | at most 9 cycles | 8 | same |
| Issue latency, operation to first fetch | at most 8 cycles | 8 | same |
| Unaligned-source 256-byte moves | fabric bound 16 cycles | 16.000 | same |
| 32-byte moves | fabric bound 8 cycles | 8.000 | same |
| Cells, QUEUE_DEPTH 8 | about 48,000 | 51,056 (49,263 at RTL freeze, first synthesis 48,606) | `make synth`, R5 (runs/route.rst) |
| SRAM macros | 20, none of the withdrawn shape | 20 (16 `fakeram7_128x64`, 4 `fakeram_256x128`); `check_withdrawn` passes on every netlist | R5, `make synth`, `make check-withdrawn` in `make signoff` |
| Starting utilization | 46% | 46.5% (core 326.754 x 130.680 um; 46.2% at RTL freeze) | R5, `make floorplan` |
| Aspect ratio | about 2.5:1 | 2.50 | same |
| Scan | 16 `clk` chains and 1 `hclk` chain, balanced | 780 or 781 flops on `clk`, 89 on `hclk`; all 17 shift correctly (1,293 shift cycles) | R5, `make check-floorplan`; `make scan-flush` on the final netlist |
| Four-state reset | no control output unknown after reset | 10 control outputs (29 bits) known over 1,000 `clk` and 245 `hclk` cycles | `make fourstate` in `make signoff` (R5) and CI |
| SLVT share | at most 32% of cells | 9.7% of the final netlist (12.0% placed) | R5, `make vt-mix` on the final netlist; CI on the placed netlist |
| Line and branch coverage | at least 90% | 99.8% and 98.8% | R5, `signoff` coverage; CI |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 100% | R5, `signoff` mutants; CI |
| Protocol models | pass, under 5 minutes each | pass, 10 s, 12 s, 49 s | `make model` on the frozen RTL's models, not repeated for R5 (doc/protocol_models.rst) |
| Clock trees, `clk` | port registers near the mean arrival (ASAP7: 5% of the period or 30 ps) | insertion 318 to 485 ps at SS, 232 to 359 at TT, 184 to 291 at FF; port registers within 56.6, 51.5 and 48.2 ps of the mean | R5, `make clock-report` on the final database with sign-off's extracted parasitics |
| Global route | no overflow | 0, 875,795 um of wire | R5 (runs/route.rst) |
| Detailed route | no violation | none; 736,020 um of signal wire | R5 (runs/route.rst), `signoff` routing |
| Setup in both modes at SS, TT and FF, extracted | no violation | -3.3 ps at SS in `func` (2 endpoints in the operation queue); met at TT (+90.0) and FF (+123.9) and in `shift` | R5, `signoff` slack (runs/signoff.rst) |
| Hold in both modes at SS, TT and FF, extracted | no violation | met: +17.1, +14.6 and +4.7 ps at SS, TT and FF | R5, `signoff` slack |
| Slew and capacitance | within Liberty limits | met | R5, `signoff` electrical |
| Clock slew | at most 60 ps at TT | 81.2 ps, 31 of 12,575 clock pins over | R5, `signoff` clocks |
| Port-register skew | at most 50 ps from the mean | 56.7 ps at SS and 51.5 ps at TT on `st_data[126]_reg` | R5, `signoff` clocks |
| Power | | 130.3 mW at TT, 108.6 mW of it in the macros | R5, `signoff` power (workload activity) |
| Static IR drop | at most 3% per rail | 2.51% on VDD, 3.36% on VSS | R5, `signoff` ir |
| DRC | no error class beyond a stock block's | pass (57,992 markers, all in the rules that stock blocks break) | R5, `signoff` drc |
| LVS | clean | pass (metal and vias traced to the cells' pins; ASAP7 has no LVS deck) | R5, `signoff` lvs |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; ir, slack and clocks are open and listed in `signoff/pending` | R5, `signoff run signoff/xmv.toml --record` (runs/signoff.rst, runs/signoff.csv) |

## Status

The block is not signed off. R5 was built from an empty build folder through every stage to
GDS with the fixes that R3's sign-off run called for, and `signoff run signoff/xmv.toml
--record` judged it whole, in both modes at SS, TT and FF, with the verdict SIGNOFF OPEN
(runs/signoff.rst). Function, structure, crossings, equivalence, electrical rules, routing,
placement, grid, DRC and LVS pass, and so does hold at every corner. `make signoff`'s own
checks all passed on R5, each with its self-test. What fails stands in `signoff/pending` with its figure
and cause:

- Setup, -3.3 ps at SS on two operation-queue registers behind a long buffer chain, which the
  flow repaired at global-route estimates without a margin.
- Clock slew, 81.2 ps at TT on 31 clock pins of long leaf nets and of the leaves that carry
  the SRAM clock pins, and the `st_*` port registers, clocked up to 56.7 ps after the mean at
  SS against 50 ps.
- Static IR drop, 3.36% on VSS against 3%, in the westmost line-buffer column. VDD drops
  2.51%.

The store port's `st_ready` select is the one RTL change since freeze, made for R3's setup
miss of 49.2 ps. With it, the `st_ready` paths meet with 32.9 ps to spare. The locked limit
`cells = 96000` is twice the specification's planned 48,000 cells and is listed in
`signoff/pending` too. The repair stage on a routed database (R4) was stopped and is not part
of the flow, so the last misses have no ECO stage yet.

## Test command

```
make ci
```

It runs `signoff run signoff/xmv.toml --only lock,design,bench,mutants,coverage`, the proof
that the fetch unit's advance condition needs no `!line_first` term and the checks of the
directed case files, each with its self-test, then synthesis, floorplan, scan stitching and
placement at 1.0 GHz (failing on an unconstrained endpoint, a constraint that matches nothing,
an illegal placement or an unconnected supply), the floorplan and scan-chain check, the
withdrawn-macro check, the four-state reset simulation and the Vt-mix check, each with its
self-test, the self-tests of the clock report and the overflow check, and
`signoff run --early` on the placed database. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis, floorplan, scan,
placement, clock trees, global and detailed routing, the ECO stage with its filler cells, GDS),
runs `signoff run signoff/xmv.toml --record` in both modes at SS, TT and FF, and then the
project's own checks: the scan flush through all 17 chains, the four-state reset simulation,
the Vt mix of the final netlist, the withdrawn-macro check on every netlist, the floorplan and
scan-chain check, the clock report at each corner, and the hand-off views with the check of
their timing model and abstract against the flat block, each with its self-test. It fails if
any of them fails.

Other targets: `make sim` (the twelve testbench runs, or `make sim TEST=name`), `make model`
(the two protocol models), `make fetch-proof`, `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route` (detailed route), `make eco` (the ECO stage and the final
database), `make gds`, `make views` (hand-off views), `make check-views`, `make clock-report`,
`make scan-flush`, `make fourstate`, `make vt-mix`. Every stage keeps its database and reruns
only when the content of its inputs or settings changes. The thread counts are settings
(`NUM_CORES` 8, `ROUTE_CORES` 14), because results repeat exactly only at a fixed count, so
passing another count to make builds the placement again.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a
`SIGNOFF PASS` from it is signed off. It also uses Yosys with its built-in `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, `jq`, and `rumur` for
the protocol models. The ASAP7 platform of OpenROAD-flow-scripts is copied outside the
repository at build time, without the withdrawn `fakeram7_64x256`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `tb/` | top-level testbench, the four-state reset test, the scan flush bench, and simulation models of the ICG cell and `fakeram7_128x64` |
| `model/` | reference model (SystemVerilog package used by the bench) and the Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow by stage, pin order, platform setup and the project's own checks |
| `mk/` | make fragments: simulation, models, CI, scan, four-state, Vt mix, sign-off |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, protocol models |
| `runs/` | runs table, run records, the sign-off record and layout pictures |
| `tests/cases/` | inputs written for the tests and self-tests |
