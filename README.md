# Hulun-XMV

Hulun-XMV is the cross-space keyed move engine of one mainframe processor core. It takes
decoded moves whose source and destination each carry their own address-space ID and 4-bit
access key, translates both operands in two 2-way translation caches, applies the
storage-key rules, fetches 256-byte source lines from the cache fabric into an 8 KB line
buffer, rotates and masks the bytes into 32-byte store beats and reports every operation in
order. It is one flat ASAP7 block, `xmv`, clocked at 1.0 GHz, with about 51,000 cells and 20
SRAM macros. The line buffer is built on sixteen `fakeram7_128x64` macros, because the
64x256 macro that it was planned on has been withdrawn.

Release 1.2 is revision 4, built from the RTL in run R11 (layout of commit b37ce50). It mends the reset
crossing between the `clk` domain and the AHB-Lite slave: in the earlier layouts a reset of the
`clk` domain alone that no `hclk` edge samples could hang a register transfer until `hresetn`,
and a write that ended with ERROR could be made after the reset (runs/revision4.rst). Its ID
register reads 0x584D5604. Releases 1.0 and 1.1 carry that defect (Earlier layouts, below).

![Routed block, revision 4 (run R11): wiring on M4 to M7 over the cell and macro outlines](runs/xmv_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Release 1.2: revision 4

Revision 4 is built by `make signoff` from the RTL, with the same flow, constraints, outline,
pins and locked limits as release 1.0, and signed off by `signoff/xmv.toml` as `xmv`. Two flow
steps are new (runs/revision4.rst): the placement keeps the store port's 335 registers in a fence
beside the `st_*` pins, because left free they followed their data west and R11's first route
missed setup by 21.9 ps on the `st_ready` tree, and the ECO stage splits a clock leaf whose
registers lie far apart and routes with the clock nets' rules at the layers' spacing.

R11 built revision 4 from an empty build folder, again from each stage that these steps changed,
to the layout of commit b37ce50. Its sign-off run (`make signoff`) ended
`SIGNOFF PASS xmv: 29 passed`, with an empty pending list, and every own check of `make signoff`
passed, each self-test failing on its bad inputs as it must. `signoff run signoff/xmv.toml
--release` on the same build ended `SIGNOFF PASS xmv: 30 passed` (runs/signoff.rst, Release
1.2). The tag `v1.2` marks the commit that records it. `make signoff` from an empty build folder
on one commit, which would rebuild every stage in one go, was not run for this release.

Closed with revision 4: the reset crossing (the new bench runs fail on the earlier RTL and pass
on revision 4's), and the whole-block route of an ECO stage that adds cells (R7: stalled at 764
violations; R11: 19 nets routed, no violation).

Open: hold at FF is +2.8 ps, on the input `fab_rd_data[132]` (R7: +12.6 ps), which leaves little
for a chip that times the block flat. The tests do not cover both resets overlapping, `hclk`
stopped across a reset, `hresetn` pulsed inside the reset windows, or a refused CLEAR_COUNTERS,
whose effect cannot be observed (runs/revision4.rst). The SRAM clock pin that read 60.5 ps at TT
in R7, which sign-off's clock slew check does not judge, was not measured again. The SRAM models
are typical only, so every figure on a path through a macro, and the power and IR figures, are
estimates. The router still passes over every window of the block in each iteration of an ECO
route.

## Targets and results

Revision 4's figures come from R11 (commit b37ce50), release 1.0's from R7 (commit 7469866).
Revisions 2 and 3 have release 1.0's figures where the table gives none of their own (runs/signoff.rst).

| Target | Required | Revision 4 (R11) | Release 1.0 (R7) | Source |
|---|---|---|---|---|
| ID register | block code 0x584D56, layout revision | 0x584D5604, in the bench and in gatesim on the final netlist | 0x584D5601 (revision 2: 0x584D5602, revision 3: 0x584D5603) | `signoff` bench and gatesim |
| Reset of the `clk` domain alone, seen by the AHB-Lite slave | every reset, at any phase, `hclk` 250 MHz or slower | the three reset-crossing runs pass at `hclk` 4.0, 4.1 and 8.0 ns; a waiting transfer ends 6 `hclk` cycles after `rst_n` falls at worst, the normal response returns 5 after it rises (7 for close pulses) | fails: transfers hang and ERROR writes are made (runs/revision4.rst) | `signoff` bench |
| Beat rate, long moves, line-aligned sources | at least 1.0 beat per cycle | 1.000 | 1.000 | `signoff` bench, test=workload |
| 256-byte moves, 8 outstanding, 40-cycle fabric | at most 8.0 cycles per move | 8.000 | 8.000 | same |
| Beat latency, fabric to store pins | at most 9 cycles | 8 | 8 | same |
| Issue latency, operation to first fetch | at most 8 cycles | 8 | 8 | same |
| Unaligned-source 256-byte moves | fabric bound 16 cycles | 16.000 | 16.000 | same |
| 32-byte moves | fabric bound 8 cycles | 8.000 | 8.000 | same |
| Synthesized cells, QUEUE_DEPTH 8 | about 48,000; `size` allows 1.5 times, 72,000 | 51,469 (12,580 flops), 68,300 placed | 51,056 (revision 2: 51,175, revision 3: 51,097), 68,593 placed | `signoff` size, run for each configuration against the 48,000 of the locked limits (the earlier three at commit ba464b0) |
| SRAM macros | 20, none of the withdrawn shape | 20; `check_withdrawn` passes on every netlist | the same | `make check-withdrawn` |
| Die area | at most 43,700 um2 (outline of the RTL freeze) | 43,693 um2 (die 328.914 x 132.840 um) | the same | `signoff` goals |
| Starting utilization | 46% | 46.5% | 46.5% | `make check-floorplan` |
| Scan | 16 `clk` chains and 1 `hclk` chain, balanced | 780 or 781 flops on `clk`, 90 on `hclk`; all 17 shift correctly | 780 or 781 on `clk`, 89 on `hclk`; all 17 shift correctly | `make check-floorplan`, `make scan-flush` |
| Four-state reset | no control output unknown after reset | 10 control outputs (29 bits) known over 1,000 `clk` and 245 `hclk` cycles, and 10 register reads known and OKAY | 10 control outputs (29 bits) known | `make fourstate` |
| SLVT share | at most 32% of cells | 8.7% of the final netlist | 8.9% | `make vt-mix` |
| Line and branch coverage | at least 90% | 99.9% and 99.2% | 99.8% and 98.8% | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 100% | 100%, 100% | `signoff` mutants |
| Global route | no overflow | 0, 817,964 um of wire | 0, 835,421 um | runs/revision4.rst, runs/route.rst |
| Detailed route | no violation | none after 46 min; 681,338 um of signal wire, 800,123 vias | none after 1 h 56 min; 699,388 um, 800,174 vias | same |
| Routing, LVS and parasitics | no open, every loaded net extracted | met | met | `signoff` routing, lvs, parasitics |
| Setup in both modes at SS, TT and FF, extracted | no violation | met: +4.9, +145.9 and +196.2 ps in `func`, +392.4, +567.7 and +664.0 ps in `shift` | met: +5.4, +108.5 and +156.4 ps in `func`, +423.9, +583.4 and +673.2 ps in `shift` | `signoff` slack |
| Hold in both modes at SS, TT and FF, extracted | no violation | met: +7.9, +10.7 and +2.8 ps | met: +22.9, +20.1 and +12.6 ps | `signoff` slack |
| Slew and capacitance | within Liberty limits | met | met | `signoff` electrical |
| Clock slew | at most 60 ps at TT | 47.6 ps on register clock pins | 49.7 ps | `signoff` clocks |
| Port-register skew | at most 50 ps from the mean | 38.7, 35.0 and 32.0 ps at SS, TT and FF | 39.1, 33.3 and 31.4 ps | `signoff` clocks |
| Power | | 129.6 mW at TT, 108.7 mW of it in the macros, 2.7 mW leakage | 130.0 mW, 108.6 mW in the macros | `signoff` power (workload activity) |
| Static IR drop | at most 3% per rail | 1.47% on VDD, 1.17% on VSS | 1.50% and 1.17% | `signoff` ir |
| DRC | no error class beyond a stock block's | pass, 78,788 markers in stock classes | pass, 77,539 | `signoff` drc |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass | SIGNOFF PASS: 28 checks pass | `make signoff` (runs/signoff.rst, runs/signoff.csv) |
| Release run | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass | SIGNOFF PASS: 30 checks pass | `signoff run ... --release` |

## Earlier layouts

Release 1.0 (ID 0x584D5601) is run R7 of commit 7469866, and release 1.1 (revision 2, ID
0x584D5602), an ECO on release 1.0's routed database, is run R9 of commit 7d74d83; the tags `v1.0`
and `v1.1` mark their records (runs/signoff.rst). Revision 3 (ID 0x584D5603), an all-layer ECO on
revision 2 that puts 100 islands of spare cells into the block and wires the revision field from
two tie nets, was built and checked in the development build R10 but never signed off
(runs/eco_rev3.rst, with the 15 DRC windows that no seed judged). All three share the reset
crossing that revision 4 mends. Their ECO scripts, patches, make files and sign-off
configurations stay in `eco/rev2/` and `eco/rev3/`, outside the build and CI. They run at commit
ba464b0, where `make signoff-all` builds release 1.0 from the RTL, then revisions 2 and 3 on it,
and signs off all three; at the tags, `make signoff` rebuilds each release as it was signed off.

## RTL freeze

The RTL was frozen at the commit that added this section. The outline is fixed with it: die
328.914 by 132.840 um (43,693 um2), core 326.754 by 130.680 um (42,700 um2), 2.50 to 1 with
the long axis west to east, at 46.2% starting utilization (Hulun-XMV specification, RTL
freeze and outline). From there on an RTL change needs a reason from a report, a review or a
failing test. Two have been made since: the store port's `st_ready` select, for the setup miss
of R3's sign-off run, which raised the starting utilization to 46.5%, and revision 4's reset
crossing with its ID value, for the failing reset-crossing tests. Neither changed the outline.

## Test command

```
make ci
```

It runs `signoff run signoff/xmv.toml --only lock,design,bench,mutants,coverage`, the proof that
the fetch unit's advance condition needs no `!line_first` term and the checks of the directed
case files, each with its self-test, then synthesis, floorplan, scan stitching and placement at
1.0 GHz (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal
placement or an unconnected supply), the floorplan and scan-chain check, the withdrawn-macro
check, the four-state reset simulation and the Vt-mix check, each with its self-test, the
self-tests of the clock report and the overflow check, and `signoff run --early` on the placed
database. `.ci/run` installs what it needs and calls it.

`make signoff` builds the block from a clean checkout to GDS (synthesis, floorplan, scan,
placement, clock trees, global and detailed routing, the ECO stage with its filler cells, GDS),
then runs `signoff run signoff/xmv.toml --record` and the own checks: the scan flush through all
17 chains, the four-state reset simulation, the Vt mix of the final netlist, the withdrawn-macro
check on every netlist, the floorplan and scan-chain check, the clock report at each corner, and
the hand-off views with the check of their timing model and abstract against the flat block,
each with its self-test. It prints the time at which each part ends and fails if any step fails.

Other targets: `make sim` (the twelve testbench runs, or `make sim TEST=name`), `make model`
(the two protocol models), `make fetch-proof`, `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route` (detailed route), `make eco` (the ECO stage and the final
database), `make gds`, `make signoff-run`, `make views`, `make check-views`, `make clock-report`
(after the sign-off run, whose SPEF it reads), `make scan-flush`, `make fourstate` and
`make vt-mix`. Every stage keeps its database and reruns only when the content of its inputs or
settings changes. The thread counts are settings (`NUM_CORES` 8, `ROUTE_CORES` 14), because
results repeat exactly only at a fixed count, so passing another count to make builds the
placement again.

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
| `mk/` | make fragments: simulation, models, CI, scan, four-state, Vt mix, views, sign-off |
| `eco/rev2/` | revision 2, outside the build: RTL and bench patches, the ECO scripts, its make file and sign-off configuration, its timing check and the ECO region's picture |
| `eco/rev3/` | revision 3, outside the build: RTL and bench patches, its make files and sign-off configuration, the ECO and island scripts, the route map, the spare reach check, the cost of a spare fix, the spare listing, the DRC window script and the island picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, protocol models |
| `runs/` | runs table, run records, the sign-off record and layout pictures |
| `tests/cases/` | inputs written for the tests and self-tests |
