..
   ===========================================================================
   slice_final_outline.rst
   Slice runs R11 and R12: the outline sized for 56% routed, a strap pair
   beside each macro's pin edge, and the split of wide clock nets
   ===========================================================================

==============================================
Slice: outline for 56%, edge straps (R11, R12)
==============================================

1 Changes
=========

**Outline.** R10 held 56.8% of its core at placement and 59.5% routed
(``slice_grid.rst``): the tree, slew and hold repair add 2.7 points. The
floorplan target script holds the placed slice to 56% within 1.5 points
in CI, and the routed targets script holds the routed slice to the same,
so the outline is sized for both: 86.130 x 172.260 um (2:1, 3.9% more
core area than 84.564 x 169.020 um), for about 54.7% at placement and
57.3% routed. Macros, pins and the clock pin keep their places relative
to the core's edges.

**Edge straps.** R10's drop of 0.907% (VDD) and 0.585% (VSS) sat on the
rail at y = 85.05 um, at the clock buffers of the descriptor macro's
clock pin (``clkbuf_macro_2``, ``clkbuf_branch_1``). The power analysis's
current file showed the rail fed from the M5 strap at x = 60.97 um only:
the core's strap pair at x = 66.12 to 66.43 um, 0.33 um from the
macro's west edge, was cut back to y = 86.4 um by the grid generator, so
the rows between x = 61 um and the macro hung on one strap 5.8 um away. The
grid now puts an M5 pair 1.2 um outside each macro's pin edge, on the
core pattern's M5 offset, unless a core pair already stands within 0.5 um
of it. At the new outline the core pair beside the descriptor macro runs
whole 1.9 um from its edge, so pairs were added beside the way macros'
pin edges (x = 19.0 and 30.3 um) and the count regfile's (x = 75.2 um).

2 R11
=====

R11 ran the slice flow from synthesis with both changes (flow of this
session's commit). Placement: 54.7% utilization, setup +34.4 ps. Detailed
route: setup -2.8 ps, hold -0.3 ps under both derate sets; the ECO stage
then repaired setup and rerouted (no router marker left; +4.0 ps setup
and +2.8 ps hold at the slow corner's derates alone).

Its sign-off run (signoff 1.6d) ended::

    PASS  size, structure, design, lvs, crossings, equiv, grid, routing,
          placement, parasitics, slack, corners, macros, power, rtl,
          bench, coverage, exceptions, constrained, clocks, sdc,
          gatesim, drc, mutants, goals
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 4 pins over; worst
            clkbuf_leaf_10_u_lookup.s2_clk/A 0.09782 ns (at most 0.09)
            fail slew/func/FF: 6 pins over; worst ... 0.1041 ns
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row
            tmu_slice:ir: remove the row
    FAIL  record       17 of 19 items passed
            fail core_area_um2: 14283, recorded as 13750
            fail die_area_um2: 14837, recorded as 14293
    figures: setup_slack_ns=0.001352 hold_slack_ns=0.003784
             cell_area_um2=3678.8 wire_length_um=1.5227e+05
             power_mw=42.731

Static drop is now 0.47% on VDD (3.30 mV) and 3.20 mV on VSS, within the
0.5% share: the IR pending row is removed. The record fails only on the
new outline's areas (``runs/signoff.csv`` holds R10's). The routed
targets script read 57.4% utilization (8,194 of 14,283 um2), SLVT 2.0% of
cells, hold buffers 5.5% of cell area, insertion 258.5 ps at the latest
register and skew 42.0 ps; the trunk report 64.09 um of trunk wire below
M5 (against zero; 63.4 um in R10).

The slew misses are new: a BUFx24 at the top of the tree's ladder drives
11 leaf buffers of ``u_lookup.s2_clk`` spread over 30 x 44 um in the way
channel, and their inputs read 91 ps at global route and 104 ps after
detailed routing (the flow's own reports). The ladder has no larger
buffer, and the clock slew target of the tree's sizing (36 ps) is judged
on placement parasitics, where the net read under it.

3 R12 and R13
=============

R12 reran R11 from its placement with one more step in the tree stage: a
tree buffer at the top of the ladder with more than 8 loads, or loads
spread over more than 40 um (width and height together), gave the half
of its loads further from it to a copy of itself at their centre, hung on
its own input net. On R11's tree this split 19 nets, among them the two
``u_lookup.s2_clk`` nets above but also the port buffer's net and the
first register level, and the latest insertion after the tree rose from
246.6 ps (R11) to 282.7 ps (slow corner with derates). R12 was stopped
after its tree.

R13 splits only nets whose loads are all leaf buffers: 5 nets on R11's
tree (the two ``service_clk`` leaf nets of the queues, one of
``lookup_clk``, and those of ``u_lookup.s1_clk`` and ``u_lookup.s2_clk``
with 11 leaf buffers each). Insertion after the tree was 210.3 to
246.6 ps (R11: 208.9 to 246.6 ps), and detailed routing left no pin over
the slew limit in the flow's own report (R11: 10). The ECO stage
repaired hold and rerouted (no router marker); the final database reads
setup +4.0 ps and hold -0.1 ps under both derate sets, +11.3 ps and
+3.3 ps at the slow corner's derates alone, insertion 192.9 to 230.4 ps.
The routed targets script read 57.4% utilization, SLVT 2.0% of cells,
hold buffers 5.7% of cell area, insertion 258.9 ps at the latest register
and skew 42.3 ps, and the trunk report 74.68 um of trunk wire below M5.

4 Sign-off of R13
=================

R13's sign-off run (signoff 1.6d, ``--record``, with the electrical and
IR rows gone from the pending list) ended::

    SIGNOFF PASS tmu_slice: 27 passed; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.005564 hold_slack_ns=0.004397
             cell_area_um2=3690.1 wire_length_um=1.5312e+05
             power_mw=42.721 die_area_um2=14837 core_area_um2=14283

Static drop read 0.47% on VDD (3.30 mV) and 0.46% on VSS (3.20 mV). The
run wrote its 17 figures to ``runs/signoff.csv``. The project's trunk
report still fails (74.68 um below M5), and stays in the pending list.

5 Not checked
=============

The trunk wire below M5 was not reworked. The top has not yet been run
on R13's views, whose clock latency the top's tree balances to.
