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

![Top level at placement, run T5: the four slices in a 2x2 array, the tracker and event memories on the east edge](runs/sacele_tmu_placed.png)

The design is **not signed off**. Both levels are placed; the slice is
routed, and the top misses its placed timing target. No level has reached
GDS or a whole `signoff run` yet.

## Targets and results

Each figure names the run that made it (run table in `runs/runs.rst`).
The RTL of the figures is that of commit dda37fc (the slice's RTL is
unchanged since 27d7c0b) and the slice back end that of 37e3353.
Placement figures use ideal clocks, the routed slice's use extracted
parasitics, and the top's rest on an estimated slice view. The macros
have typical-only timing views, so every figure through a macro is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, balanced keys | 1000 headers per 1000 cycles | 1000 | bench `+test=workload` |
| Throughput, random keys | lose well under 1 in 1000 | 999.8 | bench `+test=random` |
| Latency, header to result | at most 18 cycles | 15 | bench `+test=latency` |
| Slice setup, slow corner with derates | within 48 ps of 960 ps at placement, met at sign-off | +15.4 ps placed, +8.2 ps routed | S5, R1 |
| Slice hold, fast corner with derates | not negative | -3.9 ps routed (both derate sets at once) | R1 (open) |
| Top setup, slow corner with derates | within 48 ps of 960 ps at placement | **-332.3 ps** | T8 (open) |
| Slice utilization | 56% | 56.0% placed | S5 |
| Slice outline | 2:1 | 169.02 x 84.564 um (1.999) | S5 |
| Top outline | 1.3:1 | 390.42 x 300.348 um (1.300) | T5 |
| Channels between slices | at most 10 um | 10 um | T5 floorplan |
| SLVT share | at most 32% of cells | 0% (all LVT) | S5, T5 |
| Hold buffers | under 10% of cell area | 4.6% (slice) | R1 |
| Slice insertion delay, slow, derated | 235 ps share underated (about 262 derated) | 224 to 274 ps | R1 (open) |
| Clock skew | 100 ps per domain | 50 ps arrival spread (slice) | R1 |
| Clock pin slew | 40 ps | 36.3 ps (slice) | R1 |
| Clock trunk below M5 (slice) / M6 (top) | zero | 28.9 um (slice) | R1 (open) |
| Router markers | none | 2 (slice) | R1 (open) |
| Static IR drop | 0.5% slice, 2.5% top | not measured yet | |
| DRC, LVS, equivalence, gate-level simulation | clean | not run yet | |

Functional checks (commit dda37fc): `signoff run --only lock,design,bench,coverage,mutants`
passes on the top (11 runs, coverage above 90% of lines and branches,
mutants above both bars). The slice's own bench (5 runs) passes under
`signoff/tmu_slice.toml`. The Murphi models of the retirement protocol
(5.5 million states) and of the count pipeline end with no error
(`make model`, outside CI). The four-state reset simulation (`make
xcheck`) passes at both levels, and the scan shift simulation passes
through the four chains of the placed slice. `signoff run --early` passes
on the placed slice and on the top netlist.

## Status

Closed: the specification and port interface, the design review table,
the protocol and reference models, the RTL of both levels at full size
(WAYS = 4, 16 way macros), the top bench and the slice bench, the
constraints of both modes with the long-life set-up, the flow through
placement at both levels, the slice's clock tree and routing stages, the
floorplan target check, the four-state reset and scan shift simulations,
and CI.

Open, each in `signoff/pending` with its figure where the check exists:

- Top placed timing: -332.3 ps against -48 ps (run T8), after three
  approaches: a register at each end of every wire across the die (T5,
  -337.2 ps), hard placement regions (stopped in global placement), and
  registers anchored by their macros and pins (T8). The header bus
  decision, with a fanout of 201, now limits it
  (`runs/top_pipelining.rst`, `runs/top_placement_round2.rst`).
- Slice: insertion delay, clock trunk wire below M5, two router markers
  at the seam of two stacked way macros, and hold after routing
  (`runs/slice_route.rst`). The ECO stage stopped in hold repair, so
  there is no final database, GDS, LEF or Liberty yet, and the whole
  slice sign-off run has not been made.
- The top after placement: clock tree, routing, GDS, trunk report, IR
  drop, flat timing, DRC and LVS.

## Use

Required tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys (with its
built-in `read_slang`), Verilator, Icarus Verilog, KLayout and Python 3.
`make model` also needs `rumur`.

The test command is `make ci`. It runs the sign-off checks of the lock,
the design description, the bench, coverage and mutants, the slice flow
through placement, the early constraint checks of both levels and the
floorplan target script. `.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make test` | `signoff run --only lock,design,bench,coverage,mutants` on the top |
| `make model` | the Murphi models of the retirement protocol and count pipeline |
| `make slice-place`, `make top-place` | synthesis, floorplan, grid, scan and placement of a level |
| `make early` | `signoff run --early` on each level |
| `make check` | floorplan and scan targets on the placed slice |
| `make xcheck`, `make scan-sim-slice` | four-state reset simulation, scan shift simulation |
| `make ci` | what CI runs |

`build/` holds every generated file and may be a link to a cache folder.

## Documents

- `doc/specification.rst`: Sacele-TMU specification (function, pipeline,
  clocking, floorplan, budgets).
- `doc/interface.rst`: Sacele-TMU port interface (ports, fields,
  registers, ordering, resets).
- `doc/design_review.rst`: design review of the plan.
- `doc/integration.rst`: integration notes.
- `doc/models.rst`: protocol models, reference model and queue sizing.
- `runs/`: run table and records.
