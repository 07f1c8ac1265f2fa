..
   ===========================================================================
   top_t54.rst
   Top: make signoff of commit 919715a (T54), trunk guides before the
   detailed route (T55), slew margin at global route (T56), and the ECO
   stage's route
   ===========================================================================

=====================================================================
Top: make signoff of the trunk tree, trunk guides and the ECO's route
=====================================================================

1 Runs
======

T54 is the top of ``make signoff`` of commit 919715a, run from a clean
clone with an empty build folder on this machine
(``FLOW_THREADS=12 SIGNOFF_JOBS=8``; the slice's flow at twelve threads
beside it). Its tree stage is the planned clock trunk (commit 8570968),
so up to its detailed route it is the flow of T53 (``top_t51.rst``)
again. T55 is T54's global-routed database taken through the trunk
guide step of commit 08d7f37 (``trunk_route.tcl``) and a detailed route
on four threads, then through the ECO stage as changed in section 5 on
eight threads. T56 is T54's tree-repaired database (``4_1_cts.odb``)
taken through the global route stage with a 20% slew margin (section
6), the trunk guide step and a detailed route on six threads. T55 and
T56 ran in a copy of T54's build folder beside T54 and each other, so
their stage times are not those of a lone run, and their thread counts
differ from T54's, so their detailed routes are not T54's route with one
change alone.

Figures are at the slow corner with the long-life derates (setup, and
hold where marked slow), under both derate sets where marked, and at the
fast corner's derates for the ECO stage's own hold figures, as each
stage's summary prints them, from ``build/sacele_tmu/reports`` of each
run's build folder.

2 make signoff of commit 919715a (T54)
======================================

``make signoff`` ran from 17:24 and ended after 161 minutes with exit
status 2, its steps' log reading::

     0 min  xcheck               pass  0 min
    30 min  slice-views          pass  30 min
    55 min  signoff-slice        pass  24 min
    55 min  scan-sim-slice       pass  0 min
    55 min  slice-trunk          FAIL  0 min
    56 min  check-routed-slice   pass  0 min
   161 min  top-flow             FAIL  161 min

The slice's sign-off run ended in ``SIGNOFF PASS tmu_slice: 30 passed``;
its trunk report failed as before (76.85 um below M5) and its routed
targets passed. The top's flow stopped in its ECO stage, which failed
because its result was worse than what it found (section 4), so the
top's GDS, its sign-off run and the top's own checks did not run. The
whole run took 2 h 41 min of wall clock and at most 16.8 GB of memory.

===================================  ==============  ==============
Top stage                            End (min)       Figures
===================================  ==============  ==============
synthesis, floorplan, grid, scan     2               --
placement                            10              utilization 59.7%, setup +2.8 ps, hold -19.9 ps (ideal clocks), 51,937 cells
tree (planned trunk)                 18              core_clk 480.4 to 504.4 ps (spread 24.0), clock pin slew 22.7 ps
tree repair                          24              setup -10.8 ps, hold -9.9 ps slow; 1,573 hold buffers
global route                         48              overflow 0; setup +10.8 ps, hold -7.1 ps slow (both sets -2.0 / -12.2); 493.1 to 527.0 ps (spread 33.9); clock pin slew 26.6 ps; 140 slew, cap or fanout misses; 58,022 cells, 2,147 hold buffers (2.5% of cell area)
detailed route                       97              46 minutes beside T55's route, 0 markers, 0 antenna nets; setup -0.5 ps, hold -14.4 ps slow (both sets -13.2 / -28.2); 457.0 to 514.2 ps (spread 57.2); clock pin slew 27.4 ps; 1,374 slew misses
ECO stage                            161             failed: setup -0.5 to -44.6 ps, 901 router markers (section 4)
===================================  ==============  ==============

The stages up to the tree repair gave T53's figures to the tenth of a ps.
From the global route on they differ from T53's by a few ps (T53: setup
+11.8 ps, hold -6.8 ps, 495.0 to 530.2 ps), so the global route stage
does not repeat exactly at twelve threads; the cause was not looked for.
The trunk report on T54's routed database (``make top-trunk
TRUNK_ODB=.../5_2_route.odb``) read 2,320.01 um of trunk wire below M6
on 207 nets.

3 Why the spread grows at the detailed route
============================================

The core_clk spread grows from 33.9 ps at global route to 57.2 ps on
extracted parasitics, as in T53. Every register's arrival, read at both
stages with the same script (placement database, constraints, slow
corner derates; the global route's parasitics against the routed SPEF),
comes earlier on the extracted parasitics, by 6.3 to 43.9 ps (mean
24.3). The registers that drop most are the ingress skid buffer's,
behind clock gates 29 and 30 (about 498 ps at global route, 457 ps
routed), and the latest stay serializer bank 12's (524 to 514 ps). The
two clock paths, stage by stage, show where the difference lies::

  ingress skid register, capacitance (fF) and arrival (ps)
                           global route      routed
  clktrunk_north/Y         16.6   26.0       11.6   24.6
  clktrunk_centre/Y        16.7   37.3       12.8   31.5
  clksplit_9/Y             13.1   22.3        8.4   21.2
  clktrunk_west/Y          14.9   29.8       10.9   26.4
  register clock pin              1411.2            1373.5

  serializer bank 12 register
  clktrunk_east/Y          13.9   29.7       15.1   27.2
  clktrunk_east_0/Y        12.8   31.1       17.7   34.2
  clkgate_59_root/Y        17.4   24.0       23.6   24.3
  register clock pin              1436.1            1426.5

The trunk's nets in the north hub, the channel and the west strip carry
about 30% less capacitance extracted than the global route's estimate,
and those in the east strip up to 38% more. The estimate takes each
layer's average capacitance per micron; the extraction sees the
neighbours: few in the west strip and the channel, the result and event
buses and the merge's wiring beside the trunk in the east strip. The
balance is made on the estimate, so the west registers come early and
the east ones late once routed. The spread stays within the 100 ps
target, and the latest register (514.2 ps) leaves 75.8 ps of the 590 ps
budget, but the 23 ps lost widens the hold misses between the strips.
Balancing the trunk again on routed parasitics, or keeping neighbours
away from the trunk in the east strip, was not tried.

4 The ECO stage of T54
======================

Before its edit the stage read setup -0.5 ps (slow), hold -8.0 ps (fast)
and 1,374 slew misses. Its repair inserted 696 buffers in 596 nets for
slew, resized 14 cells for setup and inserted 51 hold buffers, touching
1,429 nets, whose wires it removed before the incremental global route.
Its detailed route stopped once on a pin without an access point
(DRT-1231 at ``u_ingress.t1_lookup[196]/D``, a net that the edit had not
touched), removed that cell's wires and ran again: after its first pass
12,315 violations, after the first optimization iteration about 990,
and after the router's 64 iterations 901 markers (342 shorts, 293
end-of-line keep-outs, 128 metal spacing, 72 cut spacing, 56 end of
line, 10 cut shorts; 455 of them in one 40 um square of the east strip,
x 240 to 280 um, y 120 to 160 um). Extracted, setup fell to -44.6 ps
(TNS -310.0 ps under both sets), hold at the fast corner rose to +0.1 ps
and slew misses fell to 204. The stage failed on the setup, as it is
written to.

The same nets had routed with no marker in the detailed route stage,
where every net was routed from its guides; kept around the edited
nets' new buffers in the crowded east strip, the old wires left the
router no way through in 64 passes.

5 Trunk guides before the detailed route (T55)
==============================================

The global router holds a clock net above the leaves to the clock layers
only in its plan; in T54's global route 106 of the 1,348 trunk nets
still had 2,183.9 um of guide below M6 beyond one gcell. The step of
commit 08d7f37 (``flow/sacele_tmu/trunk_route.tcl``, between the global
route and the detailed route) routes the trunk nets alone on M6 and M7
in a throwaway copy of the database and puts those nets' new guides in
place of their old ones; it took 22 seconds on T54's global route::

  global route: 1348 trunk nets, 106 with guide below the trunk layers, 2183.9 um
  trunk guides in place: 1348 trunk nets, 1 with guide below the trunk layers, 0.2 um

T55's detailed route on those guides (four threads, 72 minutes beside
T54's ECO stage) ended with no marker. Its trunk report read 279.49 um of
trunk wire below M6 on 155 nets, against T54's 2,320.01 um on 207 nets.
The largest leftovers are short runs that the detailed router took off
its guides, for example 12 um of M4 on ``clkgate_79_branch_1_net``
between two balance delay cells whose guides there lie only on M6 and
M7 and at the pins, and nets of a few gcells whose guides the step left
as they were, since they lay below M6 only within one gcell of a pin.
The target of zero is not met.

==================================  ==============  ==============
Figure, routed (extracted)          T54             T55
==================================  ==============  ==============
threads                             12              4
router markers                      0               0
setup, slow                         -0.5 ps         -6.7 ps
hold, slow                          -14.4 ps        -14.9 ps
setup / hold, both derate sets      -13.2 / -28.2   -19.4 / -27.7
core_clk insertion, slow            457.0 to 514.2  460.6 to 517.3
spread                              57.2 ps         56.8 ps
clock pin slew                      27.4 ps         27.4 ps
slew, cap and fanout misses         1,374           1,381
trunk wire below M6                 2,320.01 um     279.49 um
==================================  ==============  ==============

The worst setup in both is slice 1's result words into the merge's
receive queue (T55: ``pin_store[87]`` to ``g_entry[0].value[87]``),
whose launch clock arrives at 525.4 ps and capture clock at 446.6 ps;
the two routes differ in thread count as well as in the trunk's guides,
so the 6 ps between them is not put down to the guides.

6 The ECO stage routing every net again (T55)
=============================================

Commit c6ae5ed has the top's ECO stage remove the wires of every net
after its edit and incremental global route, so that the detailed
router routes the whole top again from the guides, as in the detailed
route stage. Run on T55's routed database on eight threads (62 minutes
in all, beside T56's route), the stage repaired slew (677 buffers in
578 nets), setup and hold (51 hold buffers), touched 1,398 nets, routed
58,558 nets again and ended its detailed route with no marker. Its
summary::

  touched_nets       1398
  nets_rerouted      58558
  setup_before_ps    -6.7
  router_markers     0
  setup_after_ps     -44.0
  hold_fast_before_ps -8.5
  hold_fast_after_ps 3.8
  slew_misses        1381 to 389

Hold and slew improved and the route converged, but setup fell to
-44.0 ps (TNS -193.8 ps under both sets), on the same result words::

  u_merge.g_receive[1].pin_store[80] to u_queue.g_entry[1].value[80]
    clock network delay (launch)   522.2 ps
    data path                      883.0 ps, 24 repeaters
    clock network delay (capture)  445.7 ps (+19.4 reconvergence)
    slack                          -44.0 ps

The stage therefore failed on setup and wrote no database, as written.

The 57 ps of clock against the path is not the arrival spread of section
3: read without the split between late and early derates (the same
script as in section 3, on T54's routed database), the launch register's
clock pin arrives at 476.5 ps and the capture register's at 486.9 ps.
The launch clock is timed under the late derates of the slow corner
(cell delays x 1.113, nets x 1.05) and the capture clock under the early
ones (x 0.95), and the reconvergence credit gives back only the common
part of the two clock paths (19.4 ps). The pin-side register hangs on
clock gate 38's tree and the queue register on clock gate 40's, whose
paths share, by that credit, only about the first 120 ps from the clock
port, so most of the 480 ps of insertion is timed once late and once
early. Clocking the two from one
tap, so that their common path covers most of the insertion, or a
shorter insertion would take most of that back; neither was tried, nor
the pipeline register or wire plan of the wire budget.

The routed picture of T55 (``top_t55_routed.png``, drawn from its
``5_2_route.odb`` written as DEF, by ``flow/sacele_tmu/save_image.py``):
the four slices in black, the east strip's M7 (teal) over the merge and
the event memories.

.. image:: top_t55_routed.png

7 Slew margin at global route (T56, not merged)
===============================================

T54's detailed route read 1,374 slew misses (median 5 ps over the 90 ps
limit, worst 181.3 ps at a long wire's repeater) where its global route
read 140, and those misses made most of the ECO stage's 1,429 touched
nets. T56 repeats T54's global route stage with the slew repair keeping
a 20% margin below the limit, as the slice's does, followed by the trunk
guide step and a detailed route on six threads (55 minutes, no marker).

==================================  ==============  ==============
Figure                              T54             T56
==================================  ==============  ==============
global route: buffers of the        1,223 in 739    4,528 in 2,288
slew repair                         nets            nets
global route: cells, cell area      58,022, 8,604.7 61,324, 8,898.0
global route: setup / hold slow     +10.8 / -7.1    +10.1 / -7.0
global route: slew misses           140             36
routed: setup slow                  -0.5 ps         -30.5 ps
routed: hold slow                   -14.4 ps        -14.8 ps
routed: spread, clock pin slew      57.2, 27.4 ps   52.6, 26.1 ps
routed: slew misses                 1,374           264
==================================  ==============  ==============

The margin cut the routed slew misses by 81%, but added 3.4% of cell
area, and setup fell to -30.5 ps on a serializer-to-completion path
(``u_serializer.g_bank[17].flags[32]`` to ``u_completion.c2_accept``)
whose first 161 ps after the register are five small wire repeaters
(two BUFx2, two BUFx3, one BUFx4f) of the global route's repair. The margin is kept on a branch and not in the
flow; the ECO stage repairs slew on routed parasitics instead (T55:
1,381 to 389).

8 Setup on routed parasitics by Vt swap (T57)
=============================================

The path that failed T55's ECO stage had +9.3 ps before the stage
(T55's routed parasitics); the stage's slew repair put two small
buffers (a BUFx4f and a BUFx3) on its long wire, and once routed they
cost about 50 ps. Read with the SPEF of the rejected database, swapping
the LVT buffers and inverters on the data paths of the failing
endpoints for their SLVT twins (98 cells, one round) took setup from
-44.0 to +5.2 ps with hold unchanged. The twins' abstracts in the
kit's LEF differ only in the Vt implant layers (LVTN and LVTP against
SLVTN and SLVTP), so the wires stay as routed and the extracted
parasitics hold. A stock ``repair_timing -setup -sequence vt_swap`` on
the same database stopped with a segmentation fault, so the swap is the
stage's own loop over the failing paths. Commit 23b2dd5 adds it to the
ECO stage after its extraction: ``eco.tcl`` swaps in its session, times
and compares, and lists the swaps; ``eco_swap.tcl`` puts them into the
database saved before the extraction (the extraction replaces the
router's patches), and fails on a listed cell that is not of the listed
master (seen once, by applying a list twice to one database).

T57 is the ECO stage of commit 23b2dd5 run on T55's routed database
(twelve threads, 47 minutes), then the final stage and the GDS merge
with the slice of T54 (7 minutes)::

  touched_nets       1398
  nets_rerouted      58558
  setup_routed_ps    -44.0
  vt_swapped         98
  setup_before_ps    -6.7
  router_markers     0
  setup_after_ps     7.6
  hold_fast_before_ps -8.5
  hold_fast_after_ps 3.8
  slew_misses        1381 to 388

The stage passed its comparison, the first top ECO stage to do so. The
final stage's own reports read setup +5.2 ps at the slow corner, hold
-12.7 ps at the slow corner and -6.6 ps at the fast corner, and 388 slew
misses. Sign-off (below) reads the ECO stage's figures to the tenth of a
ps (setup +7.6 ps at the slow corner, hold +3.8 ps at the fast corner),
so it is the final stage's report that differs; the cause was not looked
for.

The project's checks on T57's final database, run from a clean clone of
commit 23b2dd5 whose build folder is T57's:

==========================  ==========================================
Check                       Result
==========================  ==========================================
routed targets (top)        pass, 7 of 7: core_clk 501.9 to
                            559.2 ps (skew 57.3 ps, insertion 559.2
                            ps), fabric_clk 75.5 to 77.9 ps, hold
                            buffers 2.6% of cell area, SLVT 4.4% of
                            cells, channels 9.97 and 9.99 um
trunk report (top)          fails: 300.45 um below M6 (T55 before the
                            ECO stage's full reroute: 279.49 um)
wire budget                 fails: 1 of 86 die-crossing buses over
                            the 727.0 ps budget, slice 1's results to
                            the receive queue, 750.1 ps of wire over
                            447 um (margin -33.0 ps; T41: -38.3 ps)
flat timing                 fails in both modes (T57 with T54's slice):
                            setup -3.5 ps at the slow corner in the
                            functional mode (output
                            ports ``res_data``), hold -8.9 ps slow and
                            -15.1 ps fast (``u_merge.u_output.count[1]``
                            from the ``res_ready`` input, and scan hops),
                            core_clk over both levels' registers 442.5
                            to 559.2 ps (skew 116.7 ps against 100, the
                            earliest in slice 3's lookup); T41: setup
                            -21.5 ps, hold -39.2 ps, skew 152.7 ps
==========================  ==========================================

The routed picture of T57 (``top_t57_final.png``, the final stage's DEF
with the slices as abstracts):

.. image:: top_t57_final.png

9 Sign-off run of T57
=====================

``signoff run -j 12 signoff/sacele_tmu.toml`` ran on T57's final
database from a clean clone of commit 23b2dd5 whose build folder held
T57 and T54's slice, in 47 minutes. It ended::

  SIGNOFF FAIL sacele_tmu (not signed off): 23 passed; failed: routing,
    clocks, levels, faults; open: slack, electrical, record

=====================  ====================================================
Check                  Result
=====================  ====================================================
slack                  setup met at every corner and mode (+7.6 ps at the
                       slow corner, +151.8 typical, +206.4 fast); hold met
                       at the typical (+13.7 ps) and fast corners (+3.8
                       ps), and missed at the slow corner by 8.9 ps on 5
                       of 20,442 endpoints (the service arbiter's
                       ``channel_data`` into ``svc_data``), which the ECO
                       stage's hold repair, judged under the fast
                       corner's derates alone, does not see
electrical             388 pins over the slew limit at the slow corner, 23
                       typical, 17 fast (worst 222.6 ps at ``_32284_/B2``)
clocks                 every item passes (clock skew 53.9 ps); the check
                       fails only because the pending row for it is no
                       longer needed
routing                every item passes, the router's checker run afresh
                       finds no marker; fails only on its pending row, as
                       above
levels                 failed because the run looked for the slice's own
                       sign-off run under this build folder, where it was
                       not; run again alone with T54's slice run in place
                       (``--only levels``) it passed
faults                 the fault ``top_clock_buffer`` could not be
                       planted: its script looked for the stock tree's
                       buffer names (next paragraph)
drc, lvs, grid, ir     pass; static IR drop 1.71%
equiv, gatesim, bench  pass, with crossings, structure, power, parasitics,
                       corners, sdc, constrained, exceptions, macros,
                       placement, size, goals
=====================  ====================================================

The fault ``top_clock_buffer`` now also finds the planned trunk's
buffers (``clktrunk``, ``clksplit``, ``clktap``) and takes the one that
drives the most tree cells down to the smallest delay cell
(``HB1xp67``): on T55's routed database the routed targets script read
skew 59.6 ps and passed before the fault, and after it failed with skew
187.7 ps and insertion 691.8 ps. Taken to the smallest buffer of its
flavour (BUFx2), as the fault had done on the stock tree, the north tap
came only 26 ps later (skew 85.6 ps) and the script still passed.
The faults group, run alone from a clean clone of commit 8c5674c on
T57's build folder (``--only faults``), then passed 4 of 4.

The electrical misses split by their drivers: 219 buffers, 160 scan
registers (``SDFHx1``, the only scan flop, driving three or four loads
with the next register's scan input among them, mostly 90 to 92 ps, in
the serializer banks and the register port), 4 inverters, 4 gates and
one slice pin. Swapping the buffer and inverter drivers for their SLVT
twins on T57's final parasitics, as the ECO stage does for setup, left
244 of the 388 (a trial read of the database, not a flow stage).

10 Hold at the slow corner in the ECO stage (T58)
================================================

T57's sign-off missed hold only at the slow corner, which the ECO stage
had not repaired: its hold repair ran under the fast corner's derates
alone. Commit 9c98c16 repairs hold a second time under the slow
corner's own derates (with the setup repair's margin), reports both
corners' hold, and fails when either is worse. Run on T55's routed
database (T58, twelve threads, 33 minutes)::

  touched_nets       1764
  nets_rerouted      58375
  setup_routed_ps    -47.9
  vt_swapped         89
  setup_before_ps    -6.7
  router_markers     0
  setup_after_ps     0.1
  hold_fast_before_ps -8.5
  hold_fast_after_ps 4.2
  hold_slow_before_ps -14.9
  hold_slow_after_ps 0.8
  slew_misses        1381 to 316

The slow-corner repair added 183 hold buffers (2,381 in all, 2.8% of
cell area). T58 then went through the final stage (7 minutes) and a
sign-off run limited to the slack, electrical, clocks and routing
checks (``--only``, so no sign-off verdict), from a clean clone of
commit 9c98c16 on T58's build folder. The slack check passed every item
in both modes: setup +0.1 ps at the slow corner and +204.3 ps at the
fast, hold +13.0 ps at the slow corner and +4.2 ps at the fast (worst
slacks in its reports); its one failing item is the pending row for it,
which it asks to remove. The electrical check still finds 316 pins over
the slew limit at the slow corner (19 typical, 12 fast; worst 190.6
ps). The clocks check passed 16 of 16 and the routing check 6 of 6
(the router's checker run afresh finds no marker). T58 is, like T57, assembled outside ``make signoff``.

11 Not done
===========

Only T57 and T58 reached the final stage, and only T57 a full sign-off
run. T55, T56 and T57 were not
run from a clean checkout, and T56's ECO stage was not run. No ``make
signoff`` of commits 08d7f37, c6ae5ed or 23b2dd5 has been run, so the
300-minute target is not measured with the trunk, the trunk guides and
the ECO stage's full reroute. The trunk
was not balanced again on routed parasitics, the merge's pin-side
registers and receive queue were not put on one tap, and the trunk's
non-default rule stays off.
