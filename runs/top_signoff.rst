..
   ===========================================================================
   top_signoff.rst
   Top run T34: ECO stage on T33's routed database, final database, GDS
   and the top's first sign-off run
   ===========================================================================

===========================================
Top: ECO, GDS and first sign-off run (T34)
===========================================

1 Starting point
================

T33 (``top_anchors.rst``, section 7) left the top routed in detail with
one router marker, setup -24.7 ps at the slow corner and hold -40.9 ps
under both derate sets on extracted parasitics. Its ECO stage had hold
repair switched off and repaired only the worst setup endpoint, and it
had not ended when the session that ran it stopped.

2 Repairs tried on T33's routed parasitics
==========================================

Each trial below read T33's routed database and its extracted SPEF in a
session of its own (four or fewer threads), made one kind of edit and
timed the result with the edited nets unextracted. None of them wrote a
database; they decided what the ECO stage does.

Hold. Under the fast corner's derates alone, as sign-off reads hold, T33
has 638 endpoints below zero (worst -29.3 ps: 669 of the endpoints below
zero under both derate sets are the serializer's scan hops, 363 the
merge's pin-side registers, 240 the ingress). ``repair_timing -hold``
on the extracted parasitics, without incremental global routing, ended
in two minutes with 613 hold buffers and no endpoint below zero (-12.2
ps when read again under both derate sets). At global route the same
repair had not ended its first pass in 30 minutes (T31, T32); there each
edit is routed again globally.

Setup. The 21 endpoints below zero at the slow corner all end long
repeated wires: slice 1's result words from the merge's pin-side
registers to the receive queue (24 repeaters, launch clock at 520.1 ps
behind the pin gate, capture at 419.1 ps) and the completion port's
data into its skid buffer. The ECO stage's repair of the worst endpoint
alone changed nothing. ``repair_timing -setup`` at every endpoint with
sizing up and Vt swaps, with the clock tree's SLVT buffers and
inverters allowed, ended at +0.4 ps with no endpoint below zero in 43
seconds, 25 cells changed (4 of them to SLVT).

Balance on routed parasitics. The tree's own balance pass
(``balance_clocks.tcl``) run on the extracted parasitics, to the latest
register (510.1 ps at the slow corner with derates), added 221 delay
cells, left the earliest register at 412.8 ps (420.8 before) and took
setup to -39.7 ps (48 endpoints) and hold from -29.3 to -46.5 ps. The
edited clock nets lose their extracted parasitics, so the pass works
blind on them. It was not taken into the flow.

Clock pins. Under the slow corner's derates four clock pins read over
40 ps of slew: a clock gate of the ingress at 91.4 ps on a level net
that one BUFx24 drives over 201.5 um to 12 loads, the core-ready
register at 79.5 ps on a level net, and two clock gates at 43 ps behind
an HB1xp67 balance delay cell each.

3 The ECO stage of T34
======================

T34 runs the ECO stage of commit d2e37e7 on T33's routed database
(seven threads): slew, capacitance and fanout repair, clock buffers
sized up, setup repaired at every violating endpoint by sizing up and
SLVT buffer and inverter swaps (margin 5 ps), hold repaired under the
fast corner's derates (margin 5 ps), unchanged cells locked through
legal placement, the touched nets' wires removed, incremental global
route and detailed route. Its log::

    before the ECO: setup -24.7 ps (slow), hold -40.9 ps
    repair_design: 529 slew misses, 641 buffers in 560 nets
    setup: 32 endpoints, 49 cells resized (24 up, 25 to SLVT),
           estimated +5.1 ps
    hold: 1,807 endpoints below 5 ps (-29.3 ps worst), 1,788 buffers
    legal placement: largest move 42.8 um
    nets touched by the ECO: 4,817

The detailed route started from the routed wires of every untouched net.
Its first pass ended after 22 minutes with 38,156 violations (T33's
route from nothing had 25,059), its first optimization iteration with
9,941, and in the second it stopped, 67 minutes in, with DRT-1231 (a pin
without an access point: ``reply_data[0][44]$_DFF_P_/SE``, a picked
reply register in the 22 x 8 um box at the east strip's end). The
stage's handler of that stop looked for the pin in the Tcl error alone,
which holds only the message number, so the stage failed and wrote no
database. The handler now reads the pin from the stage's log, as the
slice's ECO stage already did, removes the wires of that instance's nets
and routes again (commit fa01c15).

A second run of the stage, with that handler and the clock pin repair
(commit fa01c15), made the same repairs and found 17 clock pins above
36 ps (two balance delay cells swapped for buffers, six buffers added
beside the pins); 1,826 hold buffers; 4,918 nets touched. It was held at
the start of its detailed route and then stopped, since its detailed
route and the release run's (``release.rst``) each reach about 28 GB and
do not fit in the machine's 47 GB side by side, and the release run came
first. T34 therefore has no routed database, and the top still has no
sign-off run of its own.

The detailed route after an ECO of this size costs about as much as a
detailed route from nothing (T33: 54 minutes on twelve threads). Under
the fast corner's derates T33 has 638 hold endpoints below zero, and
418 of them are scan inputs (312 in the serializer, 57 in the
ingress); the data inputs below zero are mostly the merge's pin-side
registers (128 of 184), fed from the slices, whose clock pins stand earlier
than the top's gated registers; 36 are memory macro inputs (address and
write data, in the merge, the event queue and the ingress). Scan chains ordered within each clock
gate's registers would leave fewer hops across branches of the tree;
that was not tried.

4 The top's first sign-off run (T36)
=====================================

So that the top's checks could be seen before an ECO stage ends on it,
T33's routed database was copied as the ECO stage's result and taken
through the flow's final stage (fill, final database, netlists, SPEF
per corner) and the GDS merge with the slice's GDS (R13), in eight
minutes. This is T36. No make target builds it: it is T33 without the
ECO stage, and stands until a routed top comes from the flow itself.
``signoff run signoff/sacele_tmu.toml`` ran on it in a work copy outside
the project's checkout, so its ``lock`` check had nothing to compare
(N/A); it took 80 minutes on six cores. Its lines, less the lock's::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 58 s
    FAIL  structure    4 of 6 items passed, 86 s
        fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": res_data[95]
        fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
    PASS  design       14 of 14 items passed, 121 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  bench        16 of 16 items passed, 220 s
    PASS  coverage     3 of 3 items passed, 227 s
    FAIL  crossings    8 of 9 items passed, 354 s
        fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_slice3.scan_in[3] (core_clk). Mend the design, or lis
    PASS  placement    4 of 4 items passed, 514 s
    PASS  gatesim      24 of 24 items passed, 692 s
    PASS  rtl          7 of 7 items passed, 841 s
    PASS  grid         7 of 7 items passed, 1363 s
    PASS  mutants      2 of 2 items passed, 2240 s
    PASS  lvs          7 of 7 items passed, 2453 s
    PASS  macros       15 of 15 items passed, 2632 s
    FAIL  electrical   7 of 13 items passed, 2806 s
        fail slew/func/SS: 1396 pins over; worst _33742_/A1 0.6277 ns (at most 0.09), _33744_/A1 0.6247 ns (at most 0.09)
        fail slew/func/TT: 150 pins over; worst _50547_/A 0.5827 ns (at most 0.09), u_event_queue.u_high.u_macro/wd_in[0] 0.5142 ns (at most 0.09)
        fail slew/func/FF: 120 pins over; worst _50547_/A 0.5831 ns (at most 0.09), u_event_queue.u_high.u_macro/wd_in[0] 0.5144 ns (at most 0.09)
        fail slew/shift/SS: 1396 pins over; worst _33742_/A1 0.6277 ns (at most 0.09), _33744_/A1 0.6247 ns (at most 0.09)
        fail slew/shift/TT: 150 pins over; worst _50547_/A 0.5827 ns (at most 0.09), u_event_queue.u_high.u_macro/wd_in[0] 0.5142 ns (at most 0.09)
        fail slew/shift/FF: 120 pins over; worst _50547_/A 0.5831 ns (at most 0.09), u_event_queue.u_high.u_macro/wd_in[0] 0.5144 ns (at most 0.09)
    PASS  parasitics   3 of 3 items passed, 2806 s
    FAIL  slack        28 of 36 items passed, 2806 s
        fail setup/func/SS: -0.024729 ns (at least 0), u_merge.g_receive[1].pin_store[87]$_DFF_P_/QN to u_merge.g_receive[1].u_queue.g_entry[0].value[87]$
        fail output_setup/func/SS: -0.009068 ns (at least 0), u_merge.u_output.read_ptr[0]$_SDFFE_PN0P_/QN to res_data[124]; 10 of 229 endpoints miss, by 
        fail hold/func/SS: -0.010552 ns (at least 0), u_core_regs.g_data[0].value[17]$_SDFFE_PN0P_/QN to u_serializer.g_bank[30].flags[6]$_DFF_P_/SI; 22 o
        fail hold/func/TT: -0.011563 ns (at least 0), u_core_regs.g_data[0].value[17]$_SDFFE_PN0P_/QN to u_serializer.g_bank[30].flags[6]$_DFF_P_/SI; 28 o
        fail hold/func/FF: -0.029251 ns (at least 0), u_core_regs.reply_word[20]$_DFF_P_/QN to u_serializer.g_bank[19].flags[37]$_DFF_P_/SI; 641 of 20442 
        fail hold/shift/SS: -0.010552 ns (at least 0), u_core_regs.g_data[0].value[17]$_SDFFE_PN0P_/QN to u_serializer.g_bank[30].flags[6]$_DFF_P_/SI; 22 
        fail hold/shift/TT: -0.011563 ns (at least 0), u_core_regs.g_data[0].value[17]$_SDFFE_PN0P_/QN to u_serializer.g_bank[30].flags[6]$_DFF_P_/SI; 28 
        fail hold/shift/FF: -0.029251 ns (at least 0), u_core_regs.reply_word[20]$_DFF_P_/QN to u_serializer.g_bank[19].flags[37]$_DFF_P_/SI; 641 of 20435
    PASS  corners      11 of 11 items passed, 2806 s
    PASS  power        4 of 4 items passed, 3055 s
    PASS  drc          3 of 3 items passed, 3847 s
    PASS  ir           2 of 2 items passed, 3902 s
    PASS  constrained  19 of 19 items passed, 4410 s
    FAIL  clocks       14 of 16 items passed, 4410 s
        fail slew/func/TT: 77.605 ps (at most 60), core_ready$_SDFF_PN0_/CLK; 3 of 9536 pins over
        fail slew/shift/TT: 77.605 ps (at most 60), core_ready$_SDFF_PN0_/CLK; 3 of 9536 pins over
    PASS  exceptions   3 of 3 items passed, 4410 s
    PASS  sdc          23 of 23 items passed, 4410 s
    FAIL  routing      5 of 6 items passed, 4804 s
        fail rules/Metal_Spacing/M4: 1 in /var/cache/sacele/signoff/top_t33f/routing/violations.txt: inst:u_event_queue.u_low.u_macro and u_event_queue.re
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for sacele_tmu: run once with --record, and commit it
    SIGNOFF FAIL sacele_tmu (not signed off): 22 passed; failed: structure, crossings, routing, slack, clocks, electrical, record; not applicable: lock, f

Structure and crossings failed on a constant result bit (status bit 3,
set by no status code), on HTRANS[0], which the register port does not
read, and on the scan data into the slices in functional mode, which the
crossing search reads as asynchronous inputs because the functional
constraints set no setup check on the scan ports. Each is now listed in
the top's configuration with its reason, and a run of those two checks
alone on T36 (``--only structure,crossings``) passed both.

The project's own checks on T36::

    top-trunk         TRUNK-FAIL 2030.04 um of trunk wire below M6 (858
                      trunk nets; 9,408.6 um on the trunk layers, 965.4 um
                      of pin access)
    check-routed-top  0 targets missed: channels 9.97 and 9.99 um, SLVT
                      2.4% of cells, hold buffers 3.1% of cell area,
                      core_clk insertion 462.4 to 560.1 ps (skew 97.7 ps),
                      fabric_clk 76.8 to 78.4 ps
    flat-timing       func slow: setup -35.2 ps (TNS -588.8, result
                      outputs), hold -17.1 ps, core_clk skew 120.5 ps over
                      26,449 registers of both levels (limit 100 ps);
                      func fast: setup +170.0 ps, hold -47.3 ps (TNS
                      -8,952.5 ps); shift slow: setup +601.6 ps, hold
                      -17.1 ps, skew 120.5 ps; shift fast: setup +772.8
                      ps, hold -47.3 ps

The trunk report's wire below M6 follows from the global route: T33's
guides for the tree's nets run on M2 to M5 in places (those of the level
net ``clknet_3_0_0_core_clk``, for one, run on M2, M3 and M4 for about
over 10 um away from its pins), although the flow gives clock nets the layer
range M6 to M7. The routed targets
script counts only the top's own registers; flat timing adds the slices'
registers behind their clock pins, whose earliest (slice 2's lookup
registers, 439.7 ps) sets the skew of 120.5 ps.
