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

![Top level at placement, run T23: the four slices in a 2x2 array with rows in the channels between them, the tracker and event memories on the east edge](runs/sacele_tmu_placed.png)

The design is **not signed off**. The slice is routed to GDS with its
abstract and timing views. Its whole `signoff run` (run R10) passed
every check but static IR drop (0.91% against 0.5%) and the record of its
figures; its slack check failed only on the pending row of R5's setup
miss, which R10 no longer has and which is now removed (figures below). The top meets setup after its clock tree on
the slice's own views, but its global route still overflows above the
east slices (T24), so the top has no detailed route, GDS or sign-off run.

The RTL proposed for freeze is that of commit e74c2d6, which gave the core
reset a distribution register for each region of the die; the slice's RTL
is unchanged since 27d7c0b. The outlines proposed with it are in the
specification (section 6).

## Targets and results

Each figure names the run that made it (run table in `runs/runs.rst`).
The functional figures are from commit e74c2d6. The slice's figures are
from the flow of commit d7f3b67 (R10), the top's from the flow of commit
f24e23b (T23) and d7f3b67 (T24). Placement figures use ideal clocks,
figures after the tree propagated clocks on placement parasitics, and
routed figures extracted parasitics. The top's figures rest on the slice
views of R7, and the macros have typical-only timing views, so every
figure through a macro or a slice view is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, balanced keys | 1000 headers per 1000 cycles | 1000 | bench `+test=workload` |
| Throughput, random keys | lose well under 1 in 1000 | 1000 | bench `+test=random` |
| Latency, header to result | at most 18 cycles | 15 | bench `+test=latency` |
| Slice setup, slow corner with derates | met at sign-off | +18.4 ps (sign-off) | R10 |
| Slice hold, fast corner with derates | met at sign-off | +5.3 ps (sign-off) | R10 |
| Slice equivalence, gate-level simulation | pass | pass | R10 |
| Slice DRC, LVS, router check | clean | pass (DRC deck, LVS, the router's checker run afresh) | R10 sign-off |
| Slice slew | 90 ps | pass (R9 had 21 pins up to 101.7 ps before slew was repaired at global route) | R10 |
| Top setup, slow corner with derates | within 48 ps of 960 ps at placement | +3.9 ps at placement, +1.8 ps after the tree | T23 |
| Top hold after the tree, fast corner | met at sign-off | -17.4 ps under both derate sets after 2,992 hold buffers; no sign-off run | T23 (open) |
| Top global route | no overflow | **3,945 congested edges**, overflow 7,012 | T24 (open) |
| Slice utilization | 56% | **59.5%** routed (56.8% placed) | R10 (open) |
| Slice outline | 2:1 | 169.02 x 84.564 um (1.999) | S7 |
| Top outline | 1.3:1 | 390.42 x 300.348 um (1.300) | T23 |
| Channels between slices | at most 10 um | 9.98 um and 9.99 um | T23 floorplan |
| SLVT share | at most 32% of cells | 1.9% (slice clock buffers), 0% placed (top; its clock buffers are SLVT too) | R10 |
| Hold buffers | under 10% of cell area | 5.3% (slice), 3.4% (top) | R10, T23 |
| Slice insertion delay, slow, derated | 235 ps share underated (about 262 derated) | 193.7 to 230.1 ps at the registers | R10 |
| Top insertion delay, slow, derated | at most 590 ps | 429.3 to 485.5 ps at the registers after repair (not yet routed) | T23 |
| Clock skew | 100 ps per domain | 36.4 ps (slice), 56.1 ps (top core_clk) | R10, T23 |
| Clock slew | 40 ps | 34.0 ps (slice); **76.0 ps** at top register clock pins, **216.5 ps** at a balance delay cell | R10, T23 (open) |
| Clock trunk below M5 (slice) / M6 (top) | zero | **63.4 um** (slice); top not routed | R10 (open) |
| Static IR drop | 0.5% slice, 2.5% top | **0.907%** on VDD and **0.585%** on VSS (slice, at a clock buffer beside the descriptor macro); top not routed | R10 (open) |
| Flat timing across the hierarchy | met | not run (no routed top) | |

Functional checks (commit e74c2d6 and later): `make test` passes, which is
`signoff run --only lock,design,bench,coverage,mutants` on the top (16
bench items, coverage 100% of lines and 99.6% of branches, mutants 27 of
30 and 18 of 20 in control logic) and the slice's own bench. The six
cases of the second design review (DR-23 to DR-28) each have a directed
test: three failed on the RTL before its fix and pass now, and three
passed before and after. The Murphi models of the retirement protocol and
of the count pipeline end with no error (`make model`, outside CI). The
four-state reset simulation (`make xcheck`) and the scan shift simulations
are in `make signoff`; their last results are in the release run below.
`signoff run --early` passes on the placed slice and on the top netlist
(CI).

`make signoff` from a clean checkout of commit 6347e5b, on six threads,
took 134 minutes and failed at the top's global route (overflow, as in
T22). The slice reached its GDS after 53 minutes and the end of its
sign-off run after 68 (open: IR drop, setup -1.3 ps after that commit's
ECO edits, and the record). The four-state reset simulation passed at
both levels, and the scan shift simulation through the slice's 4 chains
and the placed top's 20 chains. The slice's trunk report (93.7 um below
M5) and routed targets (utilization 59.3%) failed, and the top's trunk
report, routed targets and flat timing failed for want of a routed top.
That run also placed the top a second time for the scan simulation,
which commit 3a2699d removes.

## Status

Closed: the specification and port interface, the design review table
(DR-1 to DR-28), the protocol and reference models, the RTL of both
levels at full size (WAYS = 4, 16 way macros), the top bench with the
directed review cases and the slice bench, coverage in CI, the constraints
of both modes with the long-life set-up, the flow through placement at
both levels, the slice's back end to GDS and views with its scripted ECO
stage and a sign-off run that passes timing, equivalence, gate-level
simulation, DRC and LVS, the top's placement timing target and its clock
tree's insertion budget, the project's checks (four-state reset and scan
shift simulations, trunk report, flat timing, routed targets),
`make signoff`, and CI.

Open, each in `signoff/pending` with its figure:

- Top routing: the global route overflows above the east slices and in
  the horizontal channel between them (T22: over 20,000 congested edges;
  T23, with the slice's M6 opened to the top: 7,823; T24, with less room
  kept for the detailed router: 3,945), so the top has no detailed route,
  GDS, trunk report, IR drop, flat timing, DRC, LVS or sign-off run
  (`runs/top_channels.rst`).
- Top clock slew at balance delay cells (216.5 ps) and register clock
  pins (76.0 ps), against 40 ps.
- Slice (R10): static IR drop on VDD (0.907%, and 0.585% on VSS) at a clock buffer beside
  the descriptor macro, the trunk wire below M5 (63.4 um) and the
  utilization of the routed slice (59.5% against 56%; placement is
  56.8%, so the outline must be sized for about 53% at placement).
- The record of a passing sign-off run (`runs/signoff.csv`).

## Use

Required tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys (with its
built-in `read_slang`), OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and
Python 3.
`make model` also needs `rumur`.

The test command is `make ci`. It runs the sign-off checks of the lock,
the design description, the bench, coverage and mutants, the slice flow
through placement, the early constraint checks of both levels and the
floorplan target script. `.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make test` | `signoff run --only lock,design,bench,coverage,mutants` on the top, and the slice's bench |
| `make model` | the Murphi models of the retirement protocol and count pipeline |
| `make slice-place`, `make top-place` | synthesis, floorplan, grid, scan and placement of a level |
| `make early` | `signoff run --early` on each level |
| `make check` | floorplan and scan targets on the placed slice |
| `make xcheck`, `make scan-sim-slice`, `make scan-sim-top` | four-state reset simulation, scan shift simulations |
| `make slice-final`, `make slice-views`, `make top-cts` | slice GDS and views, top clock tree |
| `make flat-timing`, `make check-routed-slice`, `make check-routed-top`, `make slice-trunk` | the project's checks on routed databases |
| `make signoff` | every level to GDS, the sign-off command at each level and every project check |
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
