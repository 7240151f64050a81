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

FIGURES_TABLE

## Status

STATUS_TEXT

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
