# Sacele-TMU

Sacele-TMU is the protection-key tag-matching unit of a NIC's 800 Gb/s
fabric port. It takes one 192-bit get or put header a cycle at 1.04 GHz,
finds its 36-bit key in a 4-way matching table, checks rights, protection
key and bounds against the descriptor that the entry names, and returns
the host address with a completion handle. It counts every operation as
outstanding until its completion returns, and retires descriptors in
issue order for software through an AHB-Lite register port. The block is
closed on ASAP7 at end of life (SS, 0.63 V, 100 C, long-life derates). It
has two levels: `tmu_slice`, hardened once and placed four times, and the
top `sacele_tmu`, with 27 SRAM macros in all.

LAYOUT_PICTURE

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

## Use

Required tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys (with its
built-in `read_slang`), Verilator, Icarus Verilog, KLayout and Python 3.
`make model` also needs `rumur`.

The test command is `make ci`. It runs the sign-off checks of the lock,
the design description and the bench, the slice flow through global
placement, the early constraint checks of both levels and the floorplan
target script. `.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make test` | bench on the RTL through `signoff run --only lock,design,bench` |
| `make model` | the Murphi models of the retirement protocol and count pipeline |
| `make slice-place`, `make top-place` | synthesis, floorplan, grid, scan and placement of a level |
| `make early` | `signoff run --early` on each level |
| `make check` | floorplan and scan targets on the placed databases |
| `make ci` | all of the above that CI runs |

`build/` holds every generated file and may be a link to a cache folder.

## Documents

- `doc/specification.rst`: Sacele-TMU specification (function, pipeline,
  clocking, floorplan, budgets).
- `doc/interface.rst`: Sacele-TMU port interface (ports, fields,
  registers, ordering, resets).
- `doc/design_review.rst`: design review of the plan.
- `doc/integration.rst`: integration notes.
- `doc/models.rst`: protocol models and reference model.
- `runs/`: run table and records.
