..
   ===========================================================================
   slice_grid.rst
   Slice grid over the macros and the ECO stage
   ===========================================================================

=====================================================
Slice grid and ECO stage (R5 again, R6 to R10)
======================================================

1 Runs
======

=====  ===================================================================
Run    What changed
=====  ===================================================================
R5     ``make signoff`` from a clean checkout of commit fac90d8
R6     M5 straps of each macro's own grid (1.08 um over the count regfile
       and the descriptor macro, 2.16 um over the way macros, 1 um halo),
       ECO setup margin of 10 ps, trunk nets rerouted on their guides
R7     R6 with the trunk nets left as routed in the ECO stage
R8     R7's route with an ECO stage that edits only on a setup or hold miss
R9     R8 with the macro grids' halo taken to zero
R10    R9 with slew repaired at global route with a 20% margin
=====  ===================================================================

2 Clean checkout (R5 again)
===========================

``make signoff`` from a clean clone of commit fac90d8, on eight threads,
reached the slice's GDS 56 minutes after it started, its views a minute
later and the end of the slice's sign-off run after 68 minutes. Every
sign-off figure equalled R5's (setup -2.6 ps at ``u_output.out_data[12]``,
IR drop 1.357% and 1.300%, 85 router markers in the ECO report), so the
slice flow repeats exactly at a fixed thread count. The run was stopped in
the top's placement, because the top's flow had changed since.

3 Grid over the macros (R6, R7)
===============================

At the core's 5.4 um strap pitch one or two M5 straps crossed the 8.36 um
count regfile, so its 3 mW (the limit file's macro power) entered through
74 M4-M5 vias. Each macro now has a grid of its own with M5 straps landing
on its M4 bars and joining the core's M6 straps. The regfile then has 280
M4-M5 vias, the descriptor macro 3,369 (from 657) and each way macro 864
(from 385 or 330).

R7's sign-off run: static drop 0.910% on VDD and 0.493% on VSS, now at
``clkbuf_macro_2`` (65.07, 85.05 um), a clock buffer beside the descriptor
macro's clock pin, against 0.5%. The macro grids' 1 um halo had cut the
core's strap pair at x = 66.1 um, 0.4 um west of the descriptor macro,
from y = 1.4 to 86.4 um, so the cells beside that macro lost their nearest
strap. R9 takes the halo to zero, which keeps that pair whole.

4 ECO stage (R6 to R8)
======================

The ECO stage of R5 (hold repair to 5 ps with no setup margin) left 85
markers in its own DRC report. R6 repaired setup to a 10 ps margin and
kept hold repair above it: the repair reached +14.0 ps, and after the
reroute and extraction setup read -13.5 ps (both derate sets) with 93
markers. Every marker lay between a root clock net (``clknet_0_*`` and
the port's clock net) and a rail on M1 or M2. R7 left the trunk nets as
routed; its ECO report still held 114 such markers, and a second
detailed route from its own wires left them as they were. Sign-off's
routing check, which runs the router's checker afresh, and its DRC deck
both passed on R7, as on R5, so the markers are the incremental route's
report only. R7's sign-off read -3.5 ps of setup
(``out_ready`` to ``u_output.out_data[19]``, 7 endpoints) and +5.9 ps of
hold: the reroute of 119 touched nets had taken back what repair gained.

Before its ECO stage the route read +8.5 ps of setup (slow corner alone)
and +1.9 ps of hold (both derate sets). R8 and R9 therefore edit only a
slice that misses setup or hold, so that the routed wires stand unless a
repair is due; the resizer's slew repair still touched six nets in R8.

R8 touched six nets (the resizer's slew repair) and still lost 14.7 ps:
setup read -6.2 ps after its reroute, with 114 markers again. The
detailed router reroutes the root clock nets beside any touched net, so
an edit costs the trunks their routed delay. R9's ECO stage made no edit
(setup +17.5 ps, hold +0.9 ps under both derate sets), and its sign-off
run passed setup and hold but found 21 pins above the 90 ps slew limit,
at worst 101.7 ps (``place5782/A``, ``u_queues.lookup_input[154]/SI``),
which the ECO stage's slew repair had mended before. R10 repairs slew at
global route with a 20% margin, before the detailed route: its route
ended with no marker, and its ECO stage again made no edit (setup
+15.0 ps at the slow corner, hold +1.3 ps under both derate sets).

5 Results of R10
================

R10's sign-off run (signoff 1.6d) ended::

    PASS  equiv, lvs, routing, drc, gatesim, electrical, clocks, bench,
          rtl, coverage, mutants, power and the rest
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row
            tmu_slice:slack: remove the row
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 0.90729 % (at most 0.5), 6.35 mV at
            clkbuf_macro_2 (65.07, 85.05)
            fail drop/VSS: 0.58529 % (at most 0.5), 4.1 mV at
            clkbuf_macro_2 (65.07, 84.78)
    figures: setup_slack_ns=0.018398 hold_slack_ns=0.005347
             cell_area_um2=3666.2 wire_length_um=1.5144e+05 power_mw=42.552

Setup and hold pass (+18.4 ps and +5.3 ps); the slack check failed only
on the pending row of R5's setup miss, which is removed. The routed
targets script read 59.5% utilization (against 56%), SLVT 1.9% of cells,
hold buffers 5.3% of cell area, insertion 254.3 ps at the latest register
and skew 40.9 ps, and the trunk report 63.36 um of trunk wire below M5.
VSS now misses at the same clock buffer (0.585%, against 0.493% in R7).

A second sign-off run of R10, with ``--record`` and the slack row gone from
the pending list, passed slack and wrote 17 figures to
``runs/signoff.csv``; it failed only on the pending row of the record
(``nothing fails under the pending row tmu_slice:record``), which is
removed with that file committed, and IR drop stayed open.

6 Not checked
=============

The trunk wire below M5 was not reworked in this session (63.4 um in
R10), and the cause of the clock buffer's drop was not found: the core's
strap pair 1.2 um from it runs whole in R9, and its drop did not move.
