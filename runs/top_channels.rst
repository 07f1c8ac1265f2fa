..
   ===========================================================================
   top_channels.rst
   Top placement anchors, rows in the channels and the clock tree
   ===========================================================================

=====================================================
Top anchors, channel rows and tree (T16 to T21)
=====================================================

1 Runs
======

T16 to T21 ran on the estimated slice view (its outline and pins, with
ideal-clock timing), made from the placed slice of this session's clean
checkout, with each signal pin cut out of the abstract's obstruction
(``abstract_pins.py``). Every figure is at the slow corner with the
long-life derates for setup; hold after the tree is read at the fast
corner with both derate sets unless said otherwise.

====  ==========================================================  =========
Run   What changed                                                Result
====  ==========================================================  =========
T16   Flow of commit fac90d8, estimated view                      -471.0 ps
T17   Anchors: ingress dispatch state, both bus registers,        -232.4 ps
      header and completion skid controls, underflow registers
T18   T17 and each slice's merge pin side outside its pins        -297.3 ps
T19   Tree of T18 with the port wire repeated by the script       605 to 646 ps insertion
T20   T18 with rows in the channels and eight reset regions       +11.8 ps
T21   Tree and repair of T20                                      384 to 447 ps, +0.3 ps
====  ==========================================================  =========

2 The header bus (T16, T17)
===========================

T16 repeated the known miss: 201 endpoints on each bus register at up to
-471.0 ps. Its worst path showed why::

    u_ingress.t1_slice[0]/QN            66.0
    ... wire69454 -> place57444 (BUFx24)  175.3    long wire east
    ... wire68914                         149.1
    _33847_ (XNOR2, same bus)            660.6
    ... wire67328 (BUFx16f)               171.1    long wire west
    u_ingress.bus_south[157]/D         1371.7      required 900.8

The T1 register stood in the west strip beside the header pins (x 16 to
25 um), but the dispatch state that decides the bus (credits at x 248 to
256 um, the reservation count at x 247 to 253 um, the waiting retire at
x 231 to 253 um) stood in the east strip, where its registered inputs
(slice credits, reservation returns, retire requests) come from. The
decision crossed the die twice. The skid controls followed it east
(``u_ingress.u_skid.read_ptr`` at x 235 um, -333.8 ps), and the completion
skid stood in the east strip 230 um from its west-edge pins (-123.9 ps).

T17 anchored those registers beside T1 and the pins (``place.tcl``). The
bus group and the skid groups left the list, and the worst path became
``u_merge.out_ready[1]`` to ``u_slice1/out_ready`` at -232.4 ps, a wire
from the east strip to the south-west slice with a 314 ps segment.

3 Pin side anchors (T18)
========================

T18 also anchored each slice's merge pin side (ready register, credits,
result register) outside that slice's result pins, as the merge's receive
path intends. The miss moved to the crossing behind it, from the result
register of slice 1 to its queue in the east strip, -297.3 ps on 114
endpoints. The repeaters of that wire stood at (120, 16), (41, 137),
(40, 161), (230, 199) and (232, 288) um: with no rows in the 10 um
channels, a wire between the strips could be repeated only in the strips,
and segments of up to 190 um ran unrepeated.

4 Rows in the channels (T20)
============================

The channels had no rows, because the tap step's 5 um halo removed them.
With a halo of 1.08 um they keep rows 7.8 um wide, tapped at both ends.
T20 also took the core reset from one distribution register (about 9,000
loads across the die, -115.5 ps through the reset net in T18) to eight,
one for each region (RTL commit e74c2d6). T20 placed at +11.8 ps with no
failing endpoint; hold before repair read -18.2 ps. The picture shows the
channels filled with cells.

5 Clock tree (T18, T19, T21)
============================

The tree of T16 (LVT buffers) reached 609.6 to 648.1 ps, with 262.7 ps of
slew at a leaf buffer's input: one BUFx24 drove a level net 170.7 by
189.3 um. T18 used SLVT buffers, a buffer every 60 um in the tree builder
and the resizer's clock-net repair for the 198 um wire from the clock
port to the root. The resizer used LVT buffers and also split gated
subtrees (``max_length80363``, ``wire80365`` below a serializer bank gate),
so the tree reached 653.1 to 711.0 ps. T19 took that repair out and
repeated the port wire with three SLVT buffers from the tree script:
605.4 to 645.8 ps. On T18's placement the balance added about 230 ps of
delay cells near the root so that every subtree met the latest gated
register.

On T20's placement, with buffers free to stand in the channels, the same
tree script reached 384.3 to 446.7 ps (mean 418.2, spread 62.4 ps), and
setup read -8.1 ps after the tree and +0.3 ps after repair (T21). Hold at
the fast corner under its own derates then showed 2,718 endpoints below
zero, at worst -55.5 ps on the header skid registers behind the input
ports; under both derate sets 4,402. The top's hold repair is switched on
for the next runs, under the fast corner's derates.

6 Global route probe (T21)
==========================

With the estimated abstract, pin access could not run: its signal pins
had been cut out with one spacing (0.024 um), and the M5 spacing to a
wide shape is 0.072 um (``LEF58`` spacing table of the technology LEF), so
the router found no access point on ``u_slice2/core_clk`` (DRT-0073, T18).
The cut now uses 0.072 um. A probe route of T21 without pin access ran
single-threaded for over 30 minutes in rounds of five overflow
iterations, disabling the non-default rule of a few root clock nets a
round (GRT-0273), and was stopped without a result. The top's global
route now takes the rules off every clock net first and bounds the
overflow iterations, so that a route that cannot converge ends with its
congestion report.

The probe also showed seven top pins half outside the die (GRT-0036):
``place_pin -location`` names the pin's centre, and these stood on the
edge. They now stand half their length inside.

7 The slice's own views (T22 to T24)
====================================

T22 to T24 are the top of this session's RTL on the slice's own views of
R7, with the pins inside the die and hold repaired after the tree under
the fast corner's derates. Placement gave +3.9 ps with no failing
endpoint (55,731 cells, 60.1% of the core). The tree reached 436.4 to
495.6 ps at the registers (mean 470.2 ps, spread 59.1 ps), with the slice
clock pins hung at 224.7 to 254.6 ps for the slice's own latency of
228.1 ps; repair then gave +1.8 ps of setup at the slow corner and put in
2,992 hold buffers (3.4% of cell area), after which hold read -17.4 ps
under both derate sets. Clock slew reached 76.0 ps at register clock
pins and 216.5 ps at the input of a balance delay cell
(``clkdelay_10973626``), against 40 ps.

T22's global route ended with congestion on more than 20,000 edges (the
report stops there), 99% of them above the east slices, with horizontal
capacity zero: the slice's abstract covered M1 to M6 whole, so a slice
offered only M7, a vertical layer, and every east-west wire had to pass
through the 10 um horizontal channel or the strips. The slice's abstract
now keeps its own M6 shapes, 13% of its area apart from the supply
straps, which are pins. T23, the same run with that abstract, ended with
7,823 congested edges: 1,132 in the horizontal channel and the rest above
the east slices between y = 140 and 230 um, the band around that channel.

T24 routed T23's tree database again with less room kept for the detailed
router (layer adjustments M2 0.30, M3 0.20, M4 and M5 0.10, M6 and M7
0.05, against 0.45, 0.30, 0.20 and 0.15): 3,945 congested edges with an
overflow of 7,012 (T23: 16,520), all of them between x = 141 and 223 um,
above the east slices and in the horizontal channel between them. The
west column had none. Three approaches have now missed a routable top: the
abstract as it was (T22), M6 opened above the slices (T23), and less room
kept for the detailed router (T24). The band around the
horizontal channel on the east side carries more east-west and
north-south wire than the slices' M6 and M7 and the channel's rows leave
room for. Of the 4,145 nets with a route guide in that band (x = 141 to
223 um, y = 140 to 230 um) in T24, 3,280 join only cells without a
hierarchical name (buffers and the logic that flat synthesis renamed);
among the named registers, the register unit (``u_core_regs``, 346 nets
to or from it), the reply registers of slices 2 and 3 (``g_reply[2]``,
``g_reply[3]``) and the service arbiter of slice 1 lead. Traced through
buffers and unnamed logic (up to six cells) to the named registers at
their ends, the 4,068 signal nets of the band are led by::

    339  u_core_regs     -> u_core_regs
    319  (unnamed)       -> u_merge
    223  (unnamed)       -> u_core_regs
    153  g_service[1]    -> (unnamed)
    126  u_core_regs     -> g_reply[0]
    126  g_service[1]    -> g_service[1]
    117  g_reply[2]      -> u_core_regs
    114  g_service[0]    -> g_service[0]
    111  g_reply[0]      -> u_core_regs
     87  u_core_regs     -> g_reply[2]

The register unit is spread across the east half and talks to the reply
registers beside all four slices' pins, and the service arbiters' own
logic crosses the band. The next step is to anchor the register unit and
each service arbiter in one place, and to bring the reply words to the
register unit over the strips.

8 Not checked
=============

The estimated view has no internal clock latency, so T16 to T21's tree
and hold figures rest on it and are estimates. No T run here reached
detailed routing, so the top has no GDS, trunk report, IR drop, flat
timing, DRC or LVS.
