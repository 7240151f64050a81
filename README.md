# Hulun-XMV

Hulun-XMV is the cross-space keyed move engine of one mainframe processor core. It takes
decoded moves whose source and destination each carry their own address-space ID and 4-bit
access key, translates both operands in two 2-way translation caches, applies the
storage-key rules, fetches 256-byte source lines from the cache fabric into an 8 KB line
buffer, rotates and masks the bytes into 32-byte store beats and reports every operation in
order. It is one flat ASAP7 block, `xmv`, clocked at 1.0 GHz, with about 49,000 cells and 20
SRAM macros. The line buffer is built on sixteen `fakeram7_128x64` macros, because the
64x256 macro that it was planned on has been withdrawn.

![Routed block, run R3: wiring on M4 to M7 over the cell and macro outlines](runs/xmv_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## RTL freeze

The RTL is frozen at the commit that adds this section. The outline is fixed with it: die
328.914 by 132.840 um (43,693 um2), core 326.754 by 130.680 um (42,700 um2), 2.50 to 1 with
the long axis west to east, at 46.2% starting utilization (Hulun-XMV specification, RTL
freeze and outline). From here on an RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Beat rate, long moves, line-aligned sources | at least 1.0 beat per cycle | 1.000 | bench test=workload, `signoff --only bench` (runs/bench.rst) |
| 256-byte moves, 8 outstanding, 40-cycle fabric | at most 8.0 cycles per move | 8.000 | same |
| Beat latency, fabric to store pins | at most 9 cycles | 8 | same |
| Issue latency, operation to first fetch | at most 8 cycles | 8 | same |
| Unaligned-source 256-byte moves | fabric bound 16 cycles | 16.000 | same |
| 32-byte moves | fabric bound 8 cycles | 8.000 | same |
| Cells, QUEUE_DEPTH 8 | about 48,000 | 49,263 (first synthesis 48,606) | `make synth` at RTL freeze (runs/synthesis.rst) |
| SRAM macros | 20, none of the withdrawn shape | 20 (16 `fakeram7_128x64`, 4 `fakeram_256x128`); `check_withdrawn` passes on every netlist | `make synth`, `make check-withdrawn` |
| Starting utilization | 46% | 46.2% (core 326.754 x 130.680 um) | R2, `make check-floorplan` |
| Aspect ratio | about 2.5:1 | 2.50 | same |
| Scan | 16 `clk` chains and 1 `hclk` chain, balanced | 780 or 781 flops on `clk`, 89 on `hclk`; all 17 shift correctly | `make check-floorplan`; `make scan-flush` on the tree's netlist of R2 |
| Four-state reset | no control output unknown after reset | 10 control outputs (29 bits) known over 1,000 `clk` cycles | `make fourstate` |
| SLVT share | at most 32% of cells | 10.1% (11.4% placed) | `make vt-mix` on the tree's netlist of R2; CI on the placed netlist |
| Line and branch coverage | at least 90% | 99.8% and 98.8% | `signoff --only coverage`, frozen RTL |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 100% | `signoff --only mutants`, frozen RTL |
| Protocol models | pass, under 5 minutes each | pass, 10 s, 12 s, 49 s | `make model` (doc/protocol_models.rst) |
| Clock trees, `clk` | port registers near the mean arrival (ASAP7: 5% of the period or 30 ps) | insertion 357 to 540 ps at SS; port registers within 37.3, 31.2 and 28.7 ps of the mean at SS, TT and FF | `make clock-report` on the tree's database of R2, placement parasitics |
| Global route | no overflow | 0, 845,905 um of wire | R2 (runs/route.rst) |
| Detailed route | no violation | 12 M4 spacing violations at the joints of the stacked line-buffer macros | R3 (runs/route.rst), `signoff` routing |
| Setup in both modes at SS, TT and FF, extracted | no violation | -49.2 ps at SS in `func` (`st_ready` to `st_data`, 260 endpoints); met at TT (+59.4) and FF (+113.2) and in `shift` | R3, `signoff` slack (runs/signoff.rst) |
| Hold in both modes at SS, TT and FF, extracted | no violation | -2.0 ps at SS, -2.5 ps at TT, -7.2 ps at FF (6 endpoints) | R3, `signoff` slack |
| Slew and capacitance | within Liberty limits | 47 pins over 0.32 ns at SS, worst 0.366 ns | R3, `signoff` electrical |
| Clock slew | at most 60 ps at TT | 134.5 ps on 62 registers behind the skid buffer's lane-0 clock gates | R3, `signoff` clocks |
| Power | | 129.5 mW at TT | R3, `signoff` power (workload activity) |
| Static IR drop | at most 3% per rail | 10.67% on VDD, 5.46% on VSS | R3, `signoff` ir |
| DRC | no error class beyond a stock block's | pass (45,971 markers, all in the 15 rules that stock blocks break) | R3, `signoff` drc |
| LVS | clean | pass (metal and vias traced to the cells' pins; ASAP7 has no LVS deck) | R3, `signoff` lvs |
| Whole sign-off run | SIGNOFF PASS | not signed off: see Status | R3, `make signoff` (runs/signoff.rst, runs/signoff.csv) |

## Status

The block is not signed off. R3 is routed and streamed to GDS, and `make signoff` has run the
whole of `signoff run signoff/xmv.toml --record` on it in both modes at SS, TT and FF
(runs/signoff.rst). Every check of function, structure, crossings, equivalence, placement,
grid, DRC and LVS passes on the routed block. What fails stands in `signoff/pending` with its
figure and cause:

- Setup, -49.2 ps at SS on the `st_data` and `st_mask` registers. `st_ready` selects their
  hold multiplexers through a 334-load tree in the cycle it arrives, and the store port must
  register it first. That is an RTL change, which this report gives the reason for.
- Hold, up to -7.2 ps at FF on six port paths, and 47 pins over the slew limit at SS. The
  flow repaired both at global-route estimates, and the extracted wires are slower.
- Clock slew, 134.5 ps at TT behind the skid buffer's lane-0 clock gates, whose registers are
  spread over up to 79 um.
- Static IR drop, 10.67% on VDD against 3%, worst around the line-buffer macros. The upper
  mesh needs wider straps there.
- Twelve M4 spacing violations where the stacked line-buffer macros abut. The floorplan must
  leave a gap between them.

A repair stage on the routed database was tried (R4) and stopped, because its detailed route
routed far more than the changed nets (runs/route.rst). The fixes above change the floorplan,
the power grid, the clock tree and one RTL unit, so they need a new run from synthesis.
`make signoff` has run end to end on the stages kept in `build/`, but not yet from an empty
build folder; it would take about five hours. The locked limit `cells = 96000` is twice the
specification's planned 48,000 cells and is listed in `signoff/pending` too.

## Test command

```
make ci
```

It runs `signoff run signoff/xmv.toml --only lock,design,bench,mutants,coverage`, then
synthesis, floorplan, scan stitching and placement at 1.0 GHz (failing on an unconstrained
endpoint, a constraint that matches nothing, an illegal placement or an unconnected
supply), the floorplan and scan-chain check, the withdrawn-macro check, the four-state
reset simulation and the Vt-mix check, each with its self-test, the self-tests of the
clock report and the overflow check, and
`signoff run --early` on the placed database. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis, floorplan, scan,
placement, clock trees, global and detailed routing, filler cells, GDS), runs
`signoff run signoff/xmv.toml --record` in both modes at SS, TT and FF, and then the
project's own checks: the scan flush through all 17 chains, the four-state reset
simulation, the Vt mix of the final netlist, the withdrawn-macro check on every netlist, the
floorplan and scan-chain check, and the clock report at each corner, each with its
self-test, and fails if any of them fails. On R3 the detailed route took 1 hour 47 minutes at
14 threads and 33.5 GB, and the sign-off run 40 minutes.

Other targets: `make sim` (the twelve testbench runs, or `make sim TEST=name`), `make model`
(the two protocol models), `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make gds`, `make views` (hand-off views), `make clock-report`,
`make scan-flush`, `make fourstate`, `make vt-mix`.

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
