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
