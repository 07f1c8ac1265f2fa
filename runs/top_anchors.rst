..
   ===========================================================================
   top_anchors.rst
   Top runs T25 to T27: the slice-side registers anchored, and the global
   route brought down from 3,945 congested edges to 27
   ===========================================================================

=============================================
Top: slice-side registers in the strips (T25+)
=============================================

1 Starting point
================

T24 (``top_channels.rst``) ended its global route with 3,945 congested
edges, all above the east slices and in the horizontal channel between
them. Its placed database showed why: the registers at the slice end of
the reply and service words stood in the crossing of the channels, not
at the slice pins (medians, in um)::

    g_reply[0]   picked words       x 118.7 to 137.9   y 189.4 to 204.8
    g_reply[1]   picked words       x 113.3 to 136.5   median y 84.1
    svc_data     (all four slices)  x 134.2 to 254.8   y 174.3 to 263.9
    u_core_regs  reply word         x 154.3 to 211.0   y 191.8 to 197.8

while the slices' reply and service pins lie on their north and south
edges (slice 0's at y = 369 um). The placer had drawn each of these
registers to the middle of its fan-in and fan-out, so that the 64-bit
reply words and 79-bit service words of the west slices ran along the
horizontal channel to the register unit and the service arbiters in the
east strip, and the register unit itself spread into the channel. A map
of the congestion report in 10 um bins put almost all of T24's overflow
at x = 140 to 230 um and y = 140 to 240 um.

2 Anchors
=========

Each register with a slice port on one side now stands in the strip
outside that slice's pins, in layers outward from the pin edge: the
merge's pin side (0.5 to 5.5 um from the edge), the reply registers (5.5
to 10.5 um) and the service operation register (10.5 to 14.5 um). The
picked reply words of the two slices of a strip stand at the strip's
east end, beyond the east slice, so that a word runs straight along the
strip from the reply registers and then straight along the east strip
to the register unit; no wire between two of these registers has a bend
above a slice. The register unit's registers stand in the east strip
level with the horizontal channel, apart from its reply to the register
crossing. The boxes are now taken from the die's edges and middle, so
that they follow a change of outline.

T25 is this placement on the slice views of R7, at the outline of T24
(300.348 x 390.420 um). T26 is the same with the picked words beside the
reply registers at the slice pins instead of at the strip's east end.

================================  ==========  ==========  ==========
Figure                            T24         T25         T26
================================  ==========  ==========  ==========
Setup at placement (slow)         +3.9 ps     +31.6 ps    +23.0 ps
Cells at placement                55,731      54,751      54,798
Setup after the tree's repair     +1.8 ps     -1.7 ps     -3.1 ps
Hold after the tree's repair      -17.4 ps    -12.7 ps    -14.4 ps
Hold buffers                      2,992       2,925       2,966
Insertion, slow with derates      436 to 496  414 to 446  403 to 446
Clock slew at register pins       76.0 ps     94.2 ps     60.3 ps
Congested edges at global route   3,945       27          122
================================  ==========  ==========  ==========

Setup after the tree is read at the slow corner alone; hold with both
derate sets. The global route ran with T24's layer adjustments and 20
overflow iterations.

T25's 27 congested edges each have an overflow of one, with a capacity
of zero, and all lie above slice 2 (x = 152 to 205 um, y = 222 to 351
um). Each belongs to a two-pin net between a repeater in the vertical
channel (x = 138.9 um) and one at the east strip's west edge (x = 226.4
um). Traced through the repeaters, they are the result words of slice 1
(``u_merge.g_receive[1].pin_store`` at y = 19 um, rising along the
vertical channel to the receive queues in the north of the east strip,
y = 295 to 302 um) and the service words of slice 0
(``g_service[0].u_arb.channel_data`` in the east strip at y = 217 um,
crossing slice 2 to ``svc_data`` at y = 381 um). In T26 the picked words
at the pins of the west slices made their own crossings: 122 congested
edges.

T25's clock slew of 94.2 ps is at the AHB slave's registers on
``fabric_clk``: the crossing's request payload had moved to the register
unit, and the fabric tree's root buffer stood at y = 97.7 um, with loads
up to y = 193 um. The register port's pins were spread over 153 um of
the south edge.

3 Long clock wires (T27)
========================

T25's tree also had long level nets: a BUFx24 in the vertical channel
drove loads up to 242 um away. T27 ran T25's placement through a tree
stage that put repeaters on every clock load further than 60 um from its
driver (359 BUFx12f repeaters in two rounds, far loads within 30 um of
each other sharing them). Clock slew at register pins fell to 59.1 ps,
but insertion rose to 1,358 to 1,411 ps at the slow corner, far past the
590 ps budget, and setup after the tree read -612.0 ps. The repeaters
follow a bend of the route chosen from the driver's side, legal placement
moved many of them into the channels, and the balance then delayed every
other branch to the latest. The stage was not kept; the top's clock slew
stays open.

4 Arbiters at the strip ends and the queues of the south slices (T28)
======================================================================

T28 placed, on the same views and outline, the service arbiters of the
north slices at the north end of the east strip and those of the south
slices at its south end, and with the latter the merge's receive queues
of the south slices (x = 254 to 284 um, y = 2.5 to 48 um); the AHB
slave, its crossing half and the fabric reset beside the register port's
pins, now held within 15 um of the south edge's middle, and the
crossing's core half beside them with the register unit's reply.

Placement read -36.4 ps, on the register unit's reply register beside the
crossing (its read select is in the register unit), and after the tree's
repair -82.5 ps at the slow corner: the merge pops a receive queue and
reads its count in one cycle, and with the queues of slices 1 and 3 at
the south end of the east strip and the merge at its north end that loop
crossed the east strip twice (``u_merge.g_receive[1].u_queue.read_ptr``
to ``count``, ``tail`` and the merge's pin clock gate). The run was
stopped before its global route. The service arbiters' moves cost no
setup: their decrement handshake with the ingress was not among the
failing paths.

The flow now keeps every receive queue with the merge, puts the register
unit's reply register back in the unit's box, and stands the crossing's
core half east of the AHB slave, below the service registers of slice 3.

5 At the proposed outline, on the slice's new views (T29, T30)
==============================================================

T29 and T30 run at the outline that follows from the slice of R11
(305.316 x 396.900 um), on R11's abstract and timing views (internal
latency 232.0 ps).

T29 is T28's flow (queues of the south slices at the south end of the
east strip), started before T28's timing was read: placement -11.9 ps,
-58.0 ps after the tree's repair at the slow corner (the same merge
loop), hold -16.5 ps under both derate sets with 2,580 hold buffers,
insertion 426.7 to 468.1 ps. Its global route ended with 716 congested
edges, most of them in the south strip around x = 160 to 200 um, where
the receive queues' words, the register port's units and slice 3's pin
side met. Its tree stage's electrical report showed the top's clock slew
problem plainly: 218.8 ps at the input of ``clkbuf_leaf_149_core_clk``
(x = 7.8 um, y = 190 um), driven by a BUFx24 that legal placement had
put in the vertical channel at y = 53 um, 268 um away; 161.4 ps at the
slices' clock buffers, hung on a level net from the die's middle; and
118.5 ps at a balance delay cell in the north-west corner. The register
clock pins read 39.1 ps.

T30 is the flow of section 4: every receive queue with the merge, the
arbiters at the strip ends, the register port's units at its pins, the
register unit's reply in its box. Placement gave +38.3 ps (54,152
cells), and after the tree's repair -17.2 ps at the slow corner and
-35.2 ps under both derate sets, hold -23.9 ps with 2,930 hold buffers.
Its global route ended with **3 congested edges**, each of overflow one
where the capacity is zero: one on a lookup bit of slice 3, routed over
the slice at y = 53 um from a repeater in the vertical channel, and two
on a repeated wire from the vertical channel (x = 140.5 um, y = 290 um)
to the east strip, crossing slice 2.

T30's tree put the latest core_clk register at 584.6 ps before the
balance (T25: 452.1 ps), and the balance brought every register to 542.4
to 582.3 ps, at the edge of the 590 ps budget. The latest were the
service registers of slice 3: their clock gate, placed with them at the
slice's pins in the south strip, was reached through a branch that
zig-zagged from the die's middle to the vertical channel, the east strip
and back (x = 192, 139, 230 and 196 um). The gate now stays with its
arbiter, as in T25.

6 Global route without overflow (T31, T32)
==========================================

T31 is T30 with the service registers' clock gate back in its arbiter
and up to 50 overflow iterations, still on R11's views. Placement +0.9
ps (54,041 cells); after the tree the latest register stood at 465.9 ps
before the balance (T30: 584.6), insertion 425.3 to 461.0 ps after
repair, setup -23.3 ps at the slow corner (-35.3 ps under both derate
sets), hold -15.6 ps with 2,707 hold buffers. **Its global route ended
with no overflow.**

T32 is the flow of this record's commit on the views of R13, the slice
that signs off: placement +2.6 ps (54,116 cells), after the tree's repair
setup -1.3 ps at the slow corner (-11.2 ps under both sets), hold -14.9
ps with 2,571 hold buffers, insertion 405.4 to 452.5 ps, clock slew 85.5
ps at register pins. **Its global route also ended with no overflow.**

On global route parasitics, before any repair, both read far worse than
after the tree: T31 -309.9 ps of setup and -71.7 ps of hold under both
derate sets, T32 -252.1 ps and -253.3 ps. T31's worst setup path is a
result word of slice 3 whose global route took a detour (one repeater
drives 85.6 fF, 506.5 ps), launched from a pin-side register whose clock
arrives 135 ps after the receive queue's; its worst hold path is a scan
hop from a picked reply register (clock at 269.9 ps, behind the pick
gate) into an underflow register (394.8 ps). The tree's balance, judged
on placement parasitics, leaves gated branches over 100 ps apart on
global route parasitics. The hold repair that follows found 2,591
(T31) and 2,175 (T32) endpoints and had not ended its first pass after
more than 30 minutes; both runs were stopped there.

The top's hold repair at global route and in the ECO stage is now off
for this first pass, so that the top reaches detailed routing, GDS and a
sign-off run with its hold misses standing; mending the tree's skew on
routed parasitics comes first.

7 The top routed in detail (T33)
================================

T33 took T32's tree database (R13's views) through the flow of commit
d54670d: global route with up to 50 overflow iterations and no hold
repair, then detailed routing on 12 threads.

Global route ended with no overflow. After slew repair and the repair of
the worst setup endpoint on global route parasitics, the gate read setup
-21.8 ps at the slow corner (floor -25 ps) and hold -60.3 ps under both
derate sets (-57.1 ps at the slow corner's), with 236 slew, capacitance
and fanout misses; detailed routing started.

Detailed routing took 54 minutes (8 h 15 min of processor time, 28.4 GB
at its peak). The first pass left 25,059 violations (5,379 end-of-line
keep-outs and 2,259 shorts on M2 lead), the optimization iterations
brought them to 26 after the sixth and to one at the end: a metal
spacing on M4 at an event memory's pin (``u_event_queue.u_low.u_macro``,
net ``u_event_queue.read_high[0]``). Antenna check: none (the technology
has no antenna rules). Total wire 1,030,916 um.

On extracted parasitics (the stage's own reports)::

    setup  -24.7 ps at the slow corner (TNS -232.6 ps), -34.5 ps under
           both derate sets; worst: slice 1's result words, from
           u_merge.g_receive[1].pin_store to its receive queue
    hold   -40.9 ps under both derate sets (TNS -11,310 ps)
    clock  insertion 414.6 to 502.8 ps (slow, derated), spread 88.2 ps,
           79.5 ps of slew at register clock pins
    slew, capacitance and fanout: 1,396 misses

The ECO stage followed in the same make call; its result, the final
database, the GDS and the top's sign-off run were not reached before
this record was written, so the top still has no sign-off report.
