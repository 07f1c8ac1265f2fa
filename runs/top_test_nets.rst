..
   ===========================================================================
   top_test_nets.rst
   Top run T37: test nets and ties in the electrical repair, scan chains
   ordered by clock gate, placement to global route
   ===========================================================================

====================================================================
Top: test nets, ties and scan order, placement to global route (T37)
====================================================================

1 What the sign-off run of T36 showed
=====================================

Of the 1,396 pins over the slew limit at the slow corner in T36's
sign-off run (``top_signoff.rst``), the worst were not on timing paths:

- the test mode's nets, from the ``test_mode`` port through an INVx1 and a
  BUFx2 to the reset bypass gates of the eight core reset regions, 10
  loads over 89 x 370 um: 627.7 ps at ``_33742_/A1``, 387.3 ps at the
  inverter's input, 283.8 ps at the port itself;
- the one TIELO cell that synthesis gave the whole top, whose net reached
  ten pins over 132 x 331 um (the high event memory's unused write data
  bits and the buffer of the constant result status bit): 583.1 ps at
  that buffer, 514.4 ps at the memory's ``wd_in`` pins;
- the scan enable's fan-out to the clock gates' SE pins, 120 to 172 ps.

A session on T33's routed database and SPEF (the sign-off parasitics of
T36) ran ``repair_design`` twice. With the functional constraints as they
are (scan enable and test mode held at 0 by case analysis) it inserted
641 buffers and left ``_33742_/A1`` at 627.7 ps: the repair passes over a
net under case analysis. With the case of ``scan_en`` and ``test_mode``
lifted it inserted 700 buffers and took ``_33742_/A1`` to 11.6 ps and the
inverter's input to 11.9 ps. The tie net stayed at 583.1 ps in both: a
tie's net is constant too.

The fast corner's hold misses of T33 were, for 418 of 638 endpoints, scan
inputs (``top_signoff.rst``, section 2). The chains were stitched by
place alone: in T33's globally placed database 4,076 of the 9,532 hops
between scan registers join registers on different clock nets (a clock
gate's branch and another, or a gate's branch and the free tree), whose
latencies differ by tens of picoseconds once routed.

2 Changes (both levels unless named)
====================================

- ``repair_design_free`` (``flow/scripts/setup.tcl``) lifts the case
  analysis of ``scan_en`` and ``test_mode`` for each ``repair_design``
  call and reads the constraints again after it: placement, the tree's
  repair, global route and the ECO stage, at both levels. At placement
  ``buffer_ports`` runs with the case lifted too, so both ports get an
  input buffer.
- ``repair_tie_fanout`` for TIELO and TIEHI at placement
  (``flow/scripts/place.tcl``), before the electrical repair: each load
  gets a tie cell beside it. Run at the floorplan first, the new ties of
  the event memory's pins stood inside the macro, off the grid, and the
  power grid check failed on them; after global placement they are
  legalised into rows.
- Scan chains ordered by clock gate, top only (``scan_gate_bin`` 15 um in
  the top's ``place.tcl``, read by ``flow/scripts/scan_stitch.tcl``):
  each half of a chain's band is cut into strips 15 um high, and within a
  strip the chain takes the registers of one clock net before the next.
  The slice keeps its order (no ``scan_gate_bin``), and the stitch report
  now gives each chain's clock net crossings and hop length.

3 Run T37
=========

The top flow of this change, from the floorplan through global route, on
three threads, from T33's synthesis and R13's slice views (the inputs of
T33). It was not routed in detail in this session: the release run's
detailed route took the memory that a second one needs.

Scan (stitch report, ``3_1_gpl``):

=====================  ===============  ===============
Hops between scan      T33              T37
registers (9,532)
=====================  ===============  ===============
on different clock     4,076            885
nets
hop length             78,342 um        64,378 um
=====================  ===============  ===============

Stages (summaries of ``4_1_cts`` and ``5_1_grt``; setup at the slow
corner, hold under both derate sets, as in the run table):

=====================================  ============  ============
Figure                                 T33           T37
=====================================  ============  ============
cells after the tree's repair          59,591        56,319
hold buffers after the tree's repair   2,571 (3.0%)  1,357 (1.6%)
hold TNS after the tree's repair       -4,956.1 ps   -3,029.8 ps
slew, capacitance and fan-out misses   129           23
after the tree's repair
cells at global route                  60,808        57,433
cell area at global route              8,865.8 um2   8,562.7 um2
setup WNS at global route (slow)       -21.8 ps      -12.4 ps
setup TNS at global route (slow)       -132.2 ps     -43.7 ps
hold WNS at global route (both)        -60.3 ps      -42.9 ps
hold TNS at global route (both)        -19,422.6 ps  -12,421.2 ps
arrival spread at global route (slow)  78.2 ps       63.6 ps
slew, capacitance and fan-out misses   236           141
at global route (slow)
overflow                               0             0
=====================================  ============  ============

T33's figures after the tree are those of T35 (the release run of commit
4c47f51), whose tree and repair match T33's (same cells, same slack).

At global route ``test_mode`` no longer appears among the slew misses
(T33: 376.1 ps at the port). The nine TIELO cells that the placement
stage inserted replace the one of T33. The largest misses left at the
slow corner are the input pins of repeaters on long wires (up to 430.3
ps at ``wire73275/A``) and level nets of the clock tree (223.5 ps at a
leaf buffer's input), which the ECO stage's repair and clock section
address on routed parasitics.

4 The slice with these changes (R14)
====================================

The repair changes reach the slice's flow too (the scan order does not:
the slice sets no ``scan_gate_bin``). A clean clone of the commit that
made them built the slice to GDS and views on three threads (``make
slice-final slice-views``, 92 minutes) and ran ``signoff run`` on it:
SIGNOFF PASS, 28 checks passed.

=================================  ==============  ==============
Figure                             R13             R14
=================================  ==============  ==============
cells after placement              22,594          22,162
tie cells added at placement       none            1
cells, routed                      25,472          25,023
cell area                          3,690.1 um2     3,660.1 um2
utilization (routed targets)       57.4%           57.2%
setup at sign-off                  +5.6 ps         +5.8 ps
hold at sign-off                   +4.4 ps         +4.5 ps
static drop at sign-off            0.47%           0.47%
clock skew (routed targets)        42.3 ps         45.8 ps
hold buffers (routed targets)      5.7%            5.7%
trunk wire below M5                74.7 um         76.9 um
=================================  ==============  ==============

At placement the buffers that the repair put on 18 nets fell from 810 to
377 once ``buffer_ports`` had given the test mode an input buffer. The
slice's chains cross clock nets 1,214 times in 4,249 hops (stitch
report); it keeps its order, since its hold is met. The top's run T38
was built on R13's views and GDS, not R14's.

5 Detailed route and ECO stage (T38)
====================================

T37's database was routed in detail on twelve threads (72 minutes, peak
memory 28.1 GB) and its ECO stage started on the routed database.

Routed, on extracted parasitics (``5_2_route`` summaries):

======================================  ============  ============
Figure                                  T33           T38
======================================  ============  ============
router markers                          1             1
setup WNS (slow)                        -24.7 ps      -40.8 ps
setup TNS (slow)                        -232.6 ps     -138.8 ps
hold WNS (both derate sets)             -40.9 ps      -25.2 ps
arrival spread (slow)                   89.3 ps       80.4 ps
slew, capacitance and fan-out misses    1,396         1,484
cells                                   60,808        57,433
======================================  ============  ============

The one marker is T33's: M4 spacing at the low event memory's pin
(``u_event_queue.u_low.u_macro``, net ``u_event_queue.read_high[0]``,
295.876, 63.024 um). The worst setup endpoints are again slice 1's
result words in the merge's receive queue.

The ECO stage's repairs on the routed parasitics took minutes:
``repair_design`` (case lifted) inserted 721 buffers on 600 nets and
resized 15 cells, which took setup from -40.8 to -10.5 ps; four clock
buffers were sized up, and of 13 clock pins above 36 ps one delay cell
was swapped and 7 buffers added; sizing 11 cells took setup to +6.5 ps
(every endpoint); under the fast corner's derates 794 endpoints lay
below the 5 ps margin (worst -21.2 ps, a serializer scan input) and 773
hold buffers took them to +5.0 ps (T34 on T33: 1,788). The edit touched
2,922 nets (T34: 4,817). The incremental global route that gives the
touched nets their guides then ran for 76 minutes on one thread, in the
router's maze routing (a stack sample of the process, twice), and was
stopped before the detailed route, so that the sign-off run below could
end within the session. The ECO stage of this flow has therefore still
not ended on a routed top.

Two trials on T38's routed database then ran the ECO stage's script up to
its incremental global route, on four threads, and stopped there. With
``-congestion_iterations 5 -allow_congestion`` on the start of the
incremental route, its end stopped on GRT-0232 (routing congestion too
high) after the same repairs and 2,922 touched nets. With
``-allow_congestion`` on its end too, it ended in 5 seconds with a
warning that congestion remains (GRT-0115). The ECO stage now routes so
(``flow/sacele_tmu/eco.tcl``), and leaves the remaining congestion to the
detailed route; how much congestion remains, and whether the detailed
route clears it, has not been seen, since no detailed route followed
either trial.

6 Sign-off run of T38's routed database (T39)
=============================================

As with T36, the routed database was taken through the final stage and
GDS merge with the ECO stage left out (``5_2_route.odb`` copied as
``5_3_eco.odb``; 7 minutes on three threads), and ``signoff run`` ran on
it with the project's trunk report, routed targets and flat timing.

The run ended in SIGNOFF OPEN (not signed off): 24 checks passed, and
routing, slack, clocks, electrical and record are open, each under its
row in ``signoff/pending``. Structure and crossings pass (they failed on
T36 before the top's configuration listed the constant status bit,
HTRANS[0] and the scan data into the slices); DRC (248 of 1,240
windows), LVS, grid, IR drop, equivalence, gate-level simulation, bench,
coverage, mutants, power, macros and the constraint checks pass. The run
took about 70 minutes with ``-j 8``, beside the trunk report and flat
timing.

=====================================  ===============  ===============
Figure (sign-off)                      T36              T39
=====================================  ===============  ===============
setup, slow corner                     -24.7 ps (9)     -40.8 ps (10)
output setup                           -9.1 ps          met
hold, fast corner                      -29.3 ps (641)   -21.3 ps (172)
hold, typical corner                   --               -10.7 ps (7)
hold, slow corner                      -10.6 ps         -7.3 ps (12)
slew misses, slow / typical / fast     1,396/150/120    1,484/77/65
worst slew, slow                       627.7 ps         417.2 ps
clock pin slew, typical                77.6 ps (3)      77.3 ps (1)
router markers                         1                1
static IR drop                         1.65%            1.87%
clock skew (sign-off figure)           --               80.4 ps
=====================================  ===============  ===============

Endpoint counts are in brackets. The worst slew misses are now the inputs
of repeaters on slice 1's result words (``u_merge.g_receive[1].pin_store``
to the receive queue): the repeater chain has a stage on each side of a
slice, and a BUFx24 drives the wire across it (417.2 ps at
``wire73240/A``). The test mode's nets and the tie net, the worst of
T36, are no longer among the misses.

The project's checks on T39:

- trunk report: 1,847.6 um below M6 on 131 of 868 trunk nets (T36:
  2,030.0 um on 130 of 858);
- routed targets: all 7 pass; core_clk insertion 436.2 to 522.9 ps
  (skew 86.7 ps; T36: 462.4 to 560.1 ps, 97.7 ps), hold buffers 1.8% of
  cell area (T36: 3.1%), SLVT 2.6% of cells;
- flat timing (R13's slices): setup -40.8 ps at the slow corner, hold
  -20.2 ps slow and -21.4 ps fast, both modes; core_clk skew over both
  levels' registers 87.1 ps, which passes (T36: 120.5 ps).

Excerpt of the run's summary::

  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 1484 pins over; worst wire73240/A 0.4172 ns (at most 0.09)
  OPEN  slack        29 of 36 items passed
        fail setup/func/SS: -0.04079 ns, u_merge.g_receive[1].pin_store[86]$_DFF_P_/QN
             to u_merge.g_receive[1].u_queue.g_entry[0].value[86]$_DFF_P_/D; 10 of 20426 endpoints miss
        fail hold/func/FF: -0.02125 ns, u_serializer.g_bank[15].flags[45]$_DFF_P_/QN
             to u_serializer.g_bank[17].flags[30]$_DFF_P_/SI; 172 of 20442 endpoints miss
  OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 77.252 ps (at most 60), core_ready$_SDFF_PN0_/CLK; 1 of 9536 pins over
  OPEN  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M4: 1 ... inst:u_event_queue.u_low.u_macro and u_event_queue.read_high[0]
  SIGNOFF OPEN sacele_tmu (not signed off): 24 passed; open: routing, slack, clocks,
        electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

7 Not done
==========

T38's ECO stage has not ended (section 5), so the top has no
flow-built database with an ECO, and the sign-off run above is of the
routed database without one. The top was built on R13's slice views,
not R14's.
