# Hulun-XMV

Hulun-XMV is the cross-space keyed move engine of one mainframe processor core. It takes
decoded moves whose source and destination each carry their own address-space ID and 4-bit
access key, translates both operands in two 2-way translation caches, applies the
storage-key rules, fetches 256-byte source lines from the cache fabric into an 8 KB line
buffer, rotates and masks the bytes into 32-byte store beats and reports every operation in
order. It is one flat ASAP7 block, `xmv`, clocked at 1.0 GHz, with about 49,000 cells and 20
SRAM macros. The line buffer is built on sixteen `fakeram7_128x64` macros, because the
64x256 macro that it was planned on has been withdrawn.

![Placed block, run R2](runs/xmv_place.png)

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
| Setup, slow corner, after the tree | no violation | -73.3 ps at global route (`st_data`, from `st_ready`) | R2, OpenROAD's estimate |
| Hold, fast corner, after the tree | no violation | +5.2 ps at global route | R2, OpenROAD's estimate |
| Setup and hold in both modes at SS, TT and FF, extracted | no violation | not measured: no routed database | |
| Static IR drop | at most 3% per rail | not measured: no routed database | |
| DRC and LVS | clean | not measured: no GDS | |

## Status

The block is not signed off.

Closed: the RTL of every unit with all 20 macros, frozen; the testbench (twelve runs) and
`signoff run signoff/xmv.toml --only lock,design,bench,mutants,coverage`, which pass; the
reference model and the two protocol models; constraints for `func` and `shift`; the flow
through synthesis, floorplan, scan stitching by location, placement, clock trees with the scan
chains reordered by clock leaf, and global routing without overflow; the project's own checks
(floorplan and scan chains, withdrawn macro, four-state reset, Vt mix, scan flush, clock
report, global-route overflow), each seen to fail on a bad input. On the tree's database of R2,
signoff's `gatesim`, `equiv`, `rtl`, `structure` and `crossings` pass.

Open: detailed routing of R2 brought the router's count from 27,911 to 12 violations in its
first six iterations, but those twelve stayed, and the run was stopped in its twelfth
iteration, so there is no routed database, GDS, hand-off view or whole `signoff run` yet
(runs/route.rst). At global route the `st_data` bits miss setup by up to 73 ps at the slow
corner. About 6 ps of that is the path from `st_ready` through its 334-load select tree, and
the rest is the reference register for the port budgets, which the flow picks for two corners
at once while sign-off times one at a time (runs/route.rst). Every open item stands in
`signoff/pending` with its figure and cause. The locked limit `cells = 96000` is twice the
specification's planned 48,000 cells, and is listed there too.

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
self-test, and fails if any of them fails. It has not yet been run to its end: in R2 the
detailed route alone ran for 2 hours 20 minutes at 12 threads without finishing (runs/route.rst).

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
