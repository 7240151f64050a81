# Hulun-XMV

Hulun-XMV is the cross-space keyed move engine of one mainframe processor core. It takes
decoded moves whose source and destination each carry their own address-space ID and 4-bit
access key, translates both operands in two 2-way translation caches, applies the
storage-key rules, fetches 256-byte source lines from the cache fabric into an 8 KB line
buffer, rotates and masks the bytes into 32-byte store beats and reports every operation in
order. It is one flat ASAP7 block, `xmv`, clocked at 1.0 GHz, with about 51,000 cells and 20
SRAM macros. The line buffer is built on sixteen `fakeram7_128x64` macros, because the
64x256 macro that it was planned on has been withdrawn.

Release 1.1 is revision 2, an ECO on the routed database of release 1.0 that sets the ID
register's revision field to 0x02 (0x584D5602). Nothing else in the function differs.

Release 1.2 is to be revision 3, an all-layer ECO on revision 2's routed database that puts 100
islands of spare cells into the block and wires the revision field from two tie nets, set to
0x03 (0x584D5603). Revision 3 is built and checked in the development build R10, but the one
`make signoff` from an empty build folder that signs off all three layouts has not been run,
so release 1.2 is not signed off (Revision 3, below).

![Routed block, revision 2 (run R8): wiring on M4 to M7 over the cell and macro outlines](runs/xmv_rev2_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Revision 3 (release 1.2, not yet signed off)

Revision 3 is built by `make rev3` on revision 2's final database: the patches in `eco/rev3/`
set the revision constant to 0x03 and the bench's expected ID to 0x584D5603 in a copy in
`build/rev3`; the ECO script `eco/rev3/eco.tcl` (with `eco/rev3/islands.tcl`, then
`eco/rev3/finish.tcl`) replaces revision 2's three gates by an AO22 in front of each of
`ack_rdata[7:0]` that takes its revision bit from `revision_one` or `revision_zero`, inserts the
spare islands, routes the nets whose pins changed and writes its own final database, netlist
and GDS. Its sign-off configuration is `signoff/xmv_rev3.toml`, with the same locked limits and
a `[frozen]` table against revision 2's final database (Hulun-XMV specification, Revision 3).
`make views` writes its views with `xmv_spares.txt`, the listing of every spare (name, island,
kind, cell, place, drc window).

Figures of R10d (commit ef3fd92 for the ECO, on a rebuild of release 1.0 and revision 2 from an
empty build folder; runs/eco_rev3.rst):

| Target | Release 1.0 (R7) | Revision 2 (R8, R9) | Revision 3 (R10d) |
|---|---|---|---|
| ID register | 0x584D5601 | 0x584D5602 | 0x584D5603 in the bench on the patched RTL and in gatesim on the final netlist |
| ECO size (`frozen`) | | 3 cells added, 7 nets rerouted | 1,289 cells added (1,277 spare and tie cells, 12 of the revision field), 3 removed, 0 resized, 0 moved, 209 nets rerouted (122 routed by the script, 85 moved by the router as neighbours, the rest new or removed) |
| Spare islands | none | none | 59 standard (13 LVT spares and a tie cell), 41 fast (10 SLVT spares at drive 2 and a tie cell) |
| Spare reach, 30 um to every kind | | | met: 68,605 cells, worst 28.0 um (`make reach`) |
| Setup at SS, TT, FF in `func` | +5.4, +108.5, +156.4 ps | +5.4, +109.9, +156.4 ps | +5.4, +114.3, +157.6 ps |
| Setup at SS, TT, FF in `shift` | +423.9, +583.4, +673.2 ps | +423.6, +582.0, +673.2 ps | +395.1, +578.8, +672.7 ps (SS and TT now through the revision field) |
| Hold at SS, TT, FF | +22.9, +20.1, +12.6 ps | +22.3, +18.6, +12.6 ps | +20.3, +20.0, +12.1 ps |
| Power at TT | 130.0 mW | 130.0 mW | 130.1 mW |
| IR drop VDD, VSS | 1.50%, 1.17% | 1.50%, 1.17% | 1.50%, 1.17% |
| SLVT share | 8.9% | 8.9% | 9.4% |
| DRC | pass | pass | pass with the default seed and with seeds 1 to 12; 15 of the 93 windows that hold a new cell or wire judged by no seed |
| Whole sign-off run | SIGNOFF PASS (28) | SIGNOFF PASS (29) | `SIGNOFF PASS xmv_rev3: 30 passed` with `--record` on R10d, a development build |
| Release run | SIGNOFF PASS (30) | SIGNOFF PASS (31) | `SIGNOFF PASS xmv_rev3: 31 passed` on R10d |

Closed in R10: the one-island trial of `equiv`, `rtl`, `lvs`, `electrical`, `gatesim` and
`frozen` (all passed with open-output spares and the tied flip-flop, which `frozen` counts as a
clock-tree change that `except` allows); every own check of revision 3 on R10d but the views
(scan flush, four-state reset, Vt mix, withdrawn macro, floorplan and scan with its self-test,
clock report, spare reach with its self-test, timing of the new cells); sign-off and release
runs of `xmv_rev3` on R10d.

Open: the one `make signoff` from an empty build folder on one commit for all three layouts
(so release 1.2 is not signed off and not tagged); the views of revision 3; the router moves 85
neighbour nets that the ECO did not touch; slack moves of up to 2 ps outside the revision field
are not traced; leakage was not read out; 15 DRC windows that hold a standard island were judged
by none of the twelve seeds: 0,5 0,6 0,10 0,11 4,12 12,13 19,12 20,0 24,0 29,0 30,9 30,13 31,10
32,1 32,6 (runs/eco_rev3.rst, DRC).

## Release 1.1: revision 2

Revision 2 is built by `make rev2` on release 1.0's final database: the patches in
`eco/rev2/` change the RTL package's ID constant and the bench's expected value in a copy in
`build/rev2`, and the ECO script `eco/rev2/eco.tcl` (then `eco/rev2/finish.tcl`) adds three
gates in the read multiplexer's cones of `ack_rdata[0]` and `ack_rdata[1]`, reroutes the seven
nets whose pins changed and writes its own final database, netlist and GDS. Its sign-off
configuration is `signoff/xmv_rev2.toml`, with the same locked limits and a `[frozen]` table
against release 1.0's final database (Hulun-XMV specification, ECOs after release 1.0).

Release 1.1 is run R9 of commit 7d74d83: one `make signoff` from an empty build folder built
release 1.0 to GDS and revision 2 on its final database, and ended
`SIGNOFF PASS xmv: 28 passed` and `SIGNOFF PASS xmv_rev2: 29 passed`, with every own check of
both layouts passing. `signoff run --release` on the same build ended
`SIGNOFF PASS xmv: 30 passed` and `SIGNOFF PASS xmv_rev2: 31 passed` (runs/signoff.rst, Release 1.1). R9's
figures equal R7's for release 1.0 and R8's for revision 2 in every worst slack, so the frozen
design rebuilds exactly and the ECO repeats; runs/signoff.csv holds R9's.

ECO size, from sign-off's `frozen` check on R8 and on R9: 3 cells added, none removed, resized
or moved, and 7 nets rerouted. The route changed the wires of those seven nets alone and ended
with no violation, at a peak of 19 GB and 14 threads, in 19 minutes on a quiet machine in R9
(runs/eco_rev2.rst).

Closed with revision 2: the ECO stage's whole-block route (R6 and R7 stalled at 475 and 764
violations). Its cause was the clock nets' non-default rule, whose doubled spacing the router
checks again on the unchanged clock wires once it reads them back, and the ECO script now
routes with that spacing at the layers' own. The clock report reads only the sign-off run's
SPEF of the configuration that it judges. The single `make signoff` from an empty build folder
that signs off both configurations is R9.

Open: the router still passes over every window of the block in each of its two iterations
(about 9 minutes each). R7's own worst paths, far from the change, moved by up to 1.5 ps at TT
in R8 (and again in R9), because sign-off's port-budget reference pin, the register nearest the
mean clock arrival, is another register in revision 2 at SS and TT; what moved the mean was not
traced. The SRAM clock pin of `u_line_buffer.u_bank0_lane2.u_ram` reads 60.5 ps at TT,
which sign-off's clock slew check does not judge, against the macro's own Liberty limit of
227 ps on that pin (runs/cts.rst). The SRAM models are typical only, so every figure on a path
through a macro, and the power and IR figures, are estimates.

## Release 1.0

Release 1.0 is run R7 of commit 7469866. `make signoff` built it from an empty build
folder: commit d663611 from synthesis to the detailed route, and commit 7469866, which
changed only the ECO stage, from the ECO stage on in the same folder (runs/route.rst, R7). Its
sign-off run ended `SIGNOFF PASS xmv: 28 passed`, with an empty pending list, and every own
check of `make signoff` passed. `signoff run signoff/xmv.toml --release` on the same build ended
`SIGNOFF PASS xmv: 29 passed` (runs/signoff.rst, Release run). The figures in the table below
come from R7. The tag `v1.0` marks the commit that records this release; its RTL, constraints,
flow and sign-off configuration are those of commit 7469866.

Closed against the previous runs: setup at SS (R5 -3.3 ps, now +5.4 ps), the clock slew at TT
(R6 75.3 ps, now 49.7 ps), the port-register skew (R5 56.7 ps, now 39.1 ps), the static IR
drop on VSS (R5 3.36%, now 1.17%) and the ECO stage's open nets (R6, now none).

Open, and not judged by sign-off: the clock pin of one SRAM reads 60.5 ps at TT, 0.5 ps over
the 60 ps that the register clock pins meet, since sign-off's clock slew counts only register
clock pins (runs/cts.rst). An ECO that adds or moves a cell needed a detailed route of the whole
block, which stalled at 764 violations in R7's first ECO stage (runs/eco.rst); revision 2 found
and removed the cause (Release 1.1 above). The SRAM
models are typical only, so every figure on a path through a macro, and the power and IR
figures, are estimates.

The hand-off views, built by `make views` from R7's final database (doc/integration.rst,
Hand-off views): GDS with the filler cells, LEF abstract, Liberty models of `func` at SS, TT and
FF, the final netlist with the seventeen scan chains, SPEF for each corner (one extraction, as
the kit ships one extraction corner) and the SDC of `func` and `shift`.

## RTL freeze

The RTL is frozen at the commit that adds this section. The outline is fixed with it: die
328.914 by 132.840 um (43,693 um2), core 326.754 by 130.680 um (42,700 um2), 2.50 to 1 with
the long axis west to east, at 46.2% starting utilization (Hulun-XMV specification, RTL
freeze and outline). From here on an RTL change needs a reason from a report, a review or a
failing test. One has been made since: the store port's `st_ready` select, for the setup miss
of R3's sign-off run. It left the outline unchanged and raised the starting utilization to
46.5%.

## Targets and results

Release 1.0's figures come from R7 (commit 7469866; stages up to the detailed route of commit
d663611), revision 2's from R8 (commit 4610a3e, on R7's database), except where a row names
another run. R9 (commit 7d74d83, `make signoff` from an empty build folder) gave the same worst
slacks, ECO size and recorded figures for both. A figure that revision 2 cannot change, because `[frozen]` keeps placement, pins,
outline and clock tree, is given once.

| Target | Required | Release 1.0 (R7) | Revision 2 (R8) | Source |
|---|---|---|---|---|
| ID register | block code 0x584D56, layout revision | 0x584D5601 | 0x584D5602, in the bench on the patched RTL and on R8's final netlist | `signoff` bench and gatesim |
| Beat rate, long moves, line-aligned sources | at least 1.0 beat per cycle | 1.000 | 1.000 | `signoff` bench, test=workload (runs/bench.rst, runs/signoff.csv) |
| 256-byte moves, 8 outstanding, 40-cycle fabric | at most 8.0 cycles per move | 8.000 | 8.000 | same |
| Beat latency, fabric to store pins | at most 9 cycles | 8 | 8 | same |
| Issue latency, operation to first fetch | at most 8 cycles | 8 | 8 | same |
| Unaligned-source 256-byte moves | fabric bound 16 cycles | 16.000 | 16.000 | same |
| 32-byte moves | fabric bound 8 cycles | 8.000 | 8.000 | same |
| Cells, QUEUE_DEPTH 8 | about 48,000 | 51,056 after synthesis (46,697 without buffers and ties; 49,263 at RTL freeze, first synthesis 48,606), 68,593 placed | 51,175 in the patched synthesis, which is the equivalence reference and is not placed; 68,596 placed, R7's and the three new gates | `make synth`, `make rev2-synth` and `signoff` size |
| ECO size | small, reported as measured | | `cells_added` 3, `cells_removed` 0, `cells_resized` 0, `cells_moved` 0, `nets_rerouted` 7 | R8, `signoff` frozen |
| SRAM macros | 20, none of the withdrawn shape | 20 (16 `fakeram7_128x64`, 4 `fakeram_256x128`); `check_withdrawn` passes on every netlist | the same macros; `check_withdrawn` passes on R8's netlists | `make check-withdrawn`, `make check-withdrawn-rev2` |
| Die area | at most 43,700 um2 (outline of the RTL freeze) | 43,693 um2 (die 328.914 x 132.840 um) | the same | R7, `signoff` goals; R8, `signoff` frozen outline |
| Starting utilization | 46% | 46.5% (core 326.754 x 130.680 um; 46.2% at RTL freeze) | the same placement | R7, `make check-floorplan` |
| Aspect ratio | about 2.5:1 | 2.50 | the same | same |
| Scan | 16 `clk` chains and 1 `hclk` chain, balanced | 780 or 781 flops on `clk`, 89 on `hclk`; all 17 shift correctly | all 17 shift correctly on R8's final netlist | `make check-floorplan`, `make scan-flush`, `make scan-flush-rev2` |
| Four-state reset | no control output unknown after reset | 10 control outputs (29 bits) known over 1,000 `clk` and 245 `hclk` cycles | the same on the patched RTL | `make fourstate`, `make fourstate-rev2` |
| SLVT share | at most 32% of cells | 8.9% of the final netlist | 8.9% | `make vt-mix`, `make vt-mix-rev2` |
| Line and branch coverage | at least 90% | 99.8% and 98.8% | 99.8% and 98.8% | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 100% | 100%, 100% | `signoff` mutants |
| Protocol models | pass, under 5 minutes each | pass, 10 s, 12 s, 49 s | not affected | `make model` on the frozen RTL's models, not repeated since (doc/protocol_models.rst) |
| Global route | no overflow | 0, 835,421 um of wire | the incremental global route of the seven nets | R7 (runs/route.rst), R8 (runs/eco_rev2.rst) |
| Detailed route | no violation | none after 1 h 56 min; 699,388 um of signal wire, 800,174 vias | none after the ECO's route of seven nets; 699,424 um, 800,221 vias | R7 (runs/route.rst), R8 (runs/eco_rev2.rst) |
| Routing, LVS and parasitics | no open, every loaded net extracted | met | met | `signoff` routing, lvs, parasitics |
| Setup in both modes at SS, TT and FF, extracted | no violation | met: +5.4, +108.5 and +156.4 ps in `func`, +423.9, +583.4 and +673.2 ps in `shift` | met: +5.4, +109.9 and +156.4 ps in `func`, +423.6, +582.0 and +673.2 ps in `shift` | `signoff` slack (runs/signoff.rst) |
| Hold in both modes at SS, TT and FF, extracted | no violation | met: +22.9, +20.1 and +12.6 ps | met: +22.3, +18.6 and +12.6 ps | `signoff` slack |
| Slew and capacitance | within Liberty limits | met (worst slew 300.4 ps against 320 ps at SS) | met | `signoff` electrical |
| Clock slew | at most 60 ps at TT | 49.7 ps on register clock pins (R6: 75.3 ps); one SRAM clock pin 60.5 ps, not judged by sign-off, against the macro's own limit of 227 ps | 49.7 ps on register clock pins | `signoff` clocks; the SRAM pin from a separate TT timing of R7 (runs/cts.rst) |
| Port-register skew | at most 50 ps from the mean | 39.1, 33.3 and 31.4 ps at SS, TT and FF (R5: 56.7 ps) | 39.1, 33.3 and 31.4 ps at SS, TT and FF | `signoff` clocks |
| Power | | 130.0 mW at TT, 108.6 mW of it in the macros (their Liberty power and the specification's 2 or 5 mW each) | 130.0 mW | `signoff` power (workload activity) |
| Static IR drop | at most 3% per rail | 1.50% on VDD, 1.17% on VSS (R5: 2.51% and 3.36%) | 1.50% on VDD, 1.17% on VSS | `signoff` ir (runs/ir_drop.rst) |
| DRC | no error class beyond a stock block's | pass, 77,539 markers in stock classes | pass; every window of the ECO region judged in further runs (runs/drc_eco_rev2.rst) | `signoff` drc (runs/drc_classes.rst) |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass (R7, and again in R9) | SIGNOFF PASS: 29 checks pass (R9; not made on R8) | `make signoff` (runs/signoff.rst, runs/signoff.csv) |
| Release run | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, on R7 with the configuration that plants the ID constant fault; 30 checks pass on R9 | SIGNOFF PASS: 31 checks pass on R8; 31 checks pass on R9 | `signoff run ... --release` (runs/signoff.rst) |

## Status

Revision 3 (to be release 1.2) is built and checked in R10 but not signed off: the one `make
signoff` from an empty build folder that builds and signs off all three layouts has not been
run. Release 1.0 is signed off at R7 and release 1.1 (revision 2) at R9, one `make signoff` from an
empty build folder on commit 7d74d83 that rebuilt release 1.0 exactly and signed off both
configurations. The store port's `st_ready` select is the one RTL change since freeze, made
for R3's setup miss of 49.2 ps, and revision 2's ID constant is a patch in `eco/rev2/`, not an
edit of the frozen RTL.

## Test command

```
make ci
```

It runs `signoff run signoff/xmv.toml --only lock,design,bench,mutants,coverage` and, on revision
2's patched copy, `signoff run signoff/xmv_rev2.toml --only lock,design,bench`, the proof that
the fetch unit's advance condition needs no `!line_first` term and the checks of the directed
case files, each with its self-test, then synthesis, floorplan, scan stitching and placement at
1.0 GHz (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal
placement or an unconnected supply), the floorplan and scan-chain check, the withdrawn-macro
check, the four-state reset simulation and the Vt-mix check, each with its self-test, the
self-tests of the clock report and the overflow check, and `signoff run --early` on the placed
database. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds release 1.0 from a clean checkout to GDS (synthesis, floorplan, scan,
placement, clock trees, global and detailed routing, the ECO stage with its filler cells, GDS),
then revision 2 on its final database and revision 3 on revision 2's (each: the patched copy
and its synthesis, the ECO script, the filler cells, GDS, the timing check of the new cells and
the pictures). Each layout's `signoff run ... --record` and own checks run as a side line beside
the next layout's ECO, at 4 jobs; revision 3's sign-off run comes last at 12 jobs, then its own
checks (with the spare reach check) and the hand-off views of all three layouts. The own
checks are the scan flush through all 17 chains, the four-state reset simulation, the Vt mix of
the final netlist, the withdrawn-macro check on every netlist, the floorplan and scan-chain
check, the clock report at each corner, the spare reach check, and the hand-off views with the
check of their timing model and abstract against the flat block, each with its self-test. It
prints each stage's time and fails if any step fails. `make signoff-all` does the same one step
after another. This arrangement has not yet been run end to end.

To build one of them: `make eco gds` gives release 1.0's final database and GDS, and
`make signoff-run` signs it off. `make rev2` gives revision 2 (it builds release 1.0 first
where that is not current), and `make signoff-run-rev2` signs it off. `make rev3` gives
revision 3 (building release 1.0 and revision 2 first where they are not current), and
`make signoff-run-rev3` signs it off; `make reach` then checks the spare reach against that
run's SPEF. Each ECO's route runs at 14 threads (revision 3's: 7 minutes in R10d). The DRC of
revision 3's windows runs outside `make signoff`: `make drc-seeds-rev3` (seeds 1 to 12, three
at a time) and `make drc-windows-rev3`.

Other targets: `make sim` (the twelve testbench runs, or `make sim TEST=name`), `make model`
(the two protocol models), `make fetch-proof`, `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route` (detailed route), `make eco` (the ECO stage and the final
database), `make gds`, `make views` (hand-off views of both layouts), `make check-views`,
`make clock-report`, `make clock-report-rev2` and `make clock-report-rev3` (each after its
sign-off run, whose SPEF it reads), `make scan-flush`, `make fourstate`, `make vt-mix`, for
revision 2 `make rev2-sources`, `make rev2-synth`, `make scan-flush-rev2`, `make fourstate-rev2`,
`make vt-mix-rev2`, `make eco-timing-selftest`, and the same with `rev3` for revision 3, with
`make check-floorplan-rev3`, `make reach`, `make reach-selftest` and `make reach-selftest-placed`. Every stage keeps its database and reruns
only when the content of its inputs or settings changes. The thread counts are settings
(`NUM_CORES` 8, `ROUTE_CORES` 14), because results repeat exactly only at a fixed count, so
passing another count to make builds the placement again.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a
`SIGNOFF PASS` from it is signed off. It also uses Yosys with its built-in `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, `jq`, `rumur` for
the protocol models, and SymbiYosys with Yices for the fetch unit's proof. The ASAP7 platform of OpenROAD-flow-scripts is copied outside the
repository at build time, without the withdrawn `fakeram7_64x256`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module per file |
| `tb/` | top-level testbench, the four-state reset test, the scan flush bench, and simulation models of the ICG cell and `fakeram7_128x64` |
| `model/` | reference model (SystemVerilog package used by the bench) and the Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow by stage, pin order, platform setup and the project's own checks |
| `mk/` | make fragments: simulation, models, CI, scan, four-state, Vt mix, views, revisions 2 and 3, spare reach, sign-off |
| `eco/rev2/` | revision 2: RTL and bench patches, the ECO scripts, its timing check and the ECO region's picture |
| `eco/rev3/` | revision 3: RTL and bench patches, the ECO and island scripts, the route map, the spare reach check, the cost of a spare fix, the spare listing, the DRC window script and the island picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, protocol models |
| `runs/` | runs table, run records, the sign-off record and layout pictures |
| `tests/cases/` | inputs written for the tests and self-tests |
