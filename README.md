# Hulun-XMV

Hulun-XMV is the cross-space keyed move engine of one mainframe processor core. It takes
decoded moves whose source and destination each carry their own address-space ID and 4-bit
access key, translates both operands in two 2-way translation caches, applies the
storage-key rules, fetches 256-byte source lines from the cache fabric into an 8 KB line
buffer, rotates and masks the bytes into 32-byte store beats and reports every operation in
order. It is one flat ASAP7 block, `xmv`, clocked at 1.0 GHz, with about 48,000 cells and 20
SRAM macros. The line buffer is built on sixteen `fakeram7_128x64` macros, because the
64x256 macro that it was planned on has been withdrawn.

![Placed block](runs/xmv_place.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Beat rate, long moves, line-aligned sources | at least 1.0 beat per cycle | 1.000 | bench test=workload, `signoff --only bench` (runs/bench.rst) |
| 256-byte moves, 8 outstanding, 40-cycle fabric | at most 8.0 cycles per move | 8.000 | same |
| Beat latency, fabric to store pins | at most 9 cycles | 8 | same |
| Issue latency, operation to first fetch | at most 8 cycles | 8 | same |
| Unaligned-source 256-byte moves | fabric bound 16 cycles | 16.000 | same |
| 32-byte moves | fabric bound 8 cycles | 8.226 | same |
| Cells at first synthesis, QUEUE_DEPTH 8 | about 48,000 | 48,606; 48,254 now | `make synth` (runs/synthesis.rst) |
| SRAM macros | 20, none of the withdrawn shape | 20 (16 `fakeram7_128x64`, 4 `fakeram_256x128`) | `make synth`, `make check-withdrawn` |
| Setup slack, slow corner, placed, ideal clocks | at least -50 ps (placement target) | +5.7 ps (+11.1 before setup repair) | P5 in runs/README.rst |
| Starting utilization | 46% | 46.0% (core 326.700 x 130.680 um) | P5, `make check-floorplan` |
| Aspect ratio | about 2.5:1 | 2.50 | same |
| SLVT share | at most 32% of cells | 12.2% | P5 synthesis |
| Line and branch coverage | at least 90% | 99.8% and 98.8% | `signoff --only coverage` (runs/bench.rst) |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 100% | `signoff --only mutants` (runs/bench.rst) |
| Protocol models | pass, under 5 minutes each | pass, 10 s, 12 s, 49 s | `make model` (doc/protocol_models.rst) |
| Routing congestion, line buffer and translation strip | no overflow | global route of P5: total overflow 2, none in those regions | `make maps` (runs/congestion.rst) |
| Setup and hold in both modes at SS and FF after routing | no violation | not run: no clock tree or routing yet | |
| Static IR drop | at most 3% per rail | not run: no routed grid yet | |
| DRC and LVS | clean | not run: no GDS yet | |

## Status

Closed: the full RTL of every unit with all 20 macros, the testbench (twelve runs, all
passing), `signoff run signoff/xmv.toml --only lock,design,bench,mutants,coverage`, the
reference model, the two protocol models (`make model`), constraints for `func` and `shift`,
and the flow through placement on the designed floorplan with worst setup slack +5.7 ps at
the slow corner.

Open: scan stitching, the clock tree, routing, GDS and a whole `signoff run`, so the block
is not signed off. Every open item stands in `signoff/pending` with its cause. The locked
limit `cells = 96000` is twice the specification's planned 48,000 cells, and is listed there
too. The 32-byte move rate (8.226 cycles) is above the fabric bound of 8 that the
specification derives, and the cause is not known yet.

## Test command

```
make ci
```

It runs `signoff run signoff/xmv.toml --only lock,design,bench,mutants`, then synthesis,
floorplan and placement at 1.0 GHz (failing on an unconstrained endpoint, a constraint that
matches nothing, an illegal placement or an unconnected supply), the floorplan, scan and
withdrawn-macro checks with their self-tests, and `signoff run --early` on the placed
database. `.ci/run` installs what it needs and calls it.

Other targets: `make sim` (the twelve testbench runs, or `make sim TEST=name`), `make model`
(the two protocol models, outside CI), `make synth`, `make floorplan`, `make place`.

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
| `tb/` | top-level testbench, and simulation models of the ICG cell and `fakeram7_128x64` |
| `model/` | reference model (SystemVerilog package used by the bench) and the Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library, pin order, platform setup and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes, protocol models |
| `runs/` | runs table, run records and layout pictures |
| `tests/cases/` | inputs written for the tests and self-tests |
