..
   ===========================================================================
   slice_route.rst
   Slice global and detailed routing
   ===========================================================================

=====================
Slice routing
=====================

1 Global route
==============

The tree of run C7 was routed globally with signals on M2 to M6 and the
non-leaf clock nets held to M5 and M6. The router keeps 45% of M2, 30% of
M3, 20% of M4 and 15% of M5 and M6 free for the detailed router. The first
pass had no overflow, so the adjustments stood. On global-route
parasitics, and with both derate sets applied, setup read -15.9 ps and hold
-5.0 ps. Repair on those parasitics added 16 buffers for long wires, sized
three cells for setup and added 96 hold cells::

    [INFO RSZ-0046] Found 96 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -10.325 | -132.949 | u_count.s5_base_high[19]$_DFF_P_/SI
        final |       0 |      96 |            0 |    +0.1% |   0.038 |   0.000 | u_queues.lookup_input[31]$_DFF_P_/D

The route gate then read no overflow and -2.7 ps of setup at the slow
corner, within its floor of -25 ps, so detailed routing went ahead.

2 Clock pin off its track
=========================

The first detailed route stopped in post-processing on the clock net::

    [WARNING DRT-0422] No routing tracks pass through the center of Term core_clk.
    ...
    [ERROR DRT-0206] checkConnectivity error.

The floorplan places ``core_clk`` on M5 1.5 um from the east edge, which is
12 nm off the M5 track grid, and centres its 0.24 um pin on the die edge,
so half of it lies outside the die. Every other pin is on a track and
inside. The detailed-route stage now moves an off-track or protruding port
pin to the nearest track, wholly inside the die, before it routes::

    port core_clk moved onto the M5 track at 83.052 168.9

The floorplan script should place the pin so in the first place. That
change reruns every stage, and is left for the next full run.

3 Detailed route
================

The second detailed route passed the clock pin and ran on. Its first pass
left 4,910 markers, most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     37      0     48      0     12      0
    EOL                  0    232      0     28      0     23      0      0      0      1
    Metal Spacing        1    142      0    244      0     23      0     15      0      2
    Recheck              6    999      0    547      0    115      0     33      0      5
    Short                0    470     22    121      3     12      3     24      3      4
    eolKeepOut           0   1497      0    135      0    100      0      0      0      3
    Total wire length on LAYER M2 = 36490 um.
    Total wire length on LAYER M3 = 73888 um.
    Total wire length on LAYER M4 = 21362 um.
    Total wire length on LAYER M5 = 16432 um.
    Total wire length on LAYER M6 = 3454 um.

The global route had no overflow, yet it put 72% of the wire on M2 and M3
and left M4 to M6 light, and the detailed router then fights for M2 beside
the pins of 24,700 cells (148,124 vias from M2 up). The second pass brought
the count to 3,709. Each pass over the whole slice takes about 11 minutes
on eight threads.

The fix for the next run is in the global route's resources, not in the
detailed router: keep more of M2 free (0.6) and less of M4 to M6 (0.1), so
that the global route lifts the longer nets. The first global route is the
place to judge it, by the wire length per layer in its report.

The third pass left 201 markers and the fourth six, and the passes on
tiles after them brought the count to two by the tenth::

    violation type: Metal Spacing
        srcs: inst:u_lookup.g_way\[0\].u_way_ram.u_macro net:u_lookup.g_way\[1\].u_way_ram.read_data\[0\]
        bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_lookup.g_way\[2\].u_way_ram.u_macro net:u_lookup.g_way\[3\].u_way_ram.read_data\[0\]
        bbox = (31.8400, 43.1040) - (31.8640, 43.1520) on Layer M4

Both are at the seam between the two way macros of a column. The columns
stack their macros with no gap, so the lowest data pin of the upper macro
(``read_data[0]`` on M4) sits one spacing from the lower macro's M4
obstruction, and no route to it can be legal. The router cannot mend this.
The fix is in the floorplan: a gap of a few M4 pitches (0.5 um) between
the stacked way macros, taken from the channel height, together with the
clock pin move above.

4 Figures
=========

The detailed route ended after its 64 passes with the two markers above,
no antenna marker (the kit's LEF has no antenna rules, so the check has
nothing to hold the nets to) and every net routed. The figures before and
after detailed routing are these, setup at the slow corner, hold under
both derate sets and extracted parasitics after the route.

==========================  ===============  ===============
Figure                      Global route     Detailed route
==========================  ===============  ===============
Overflow                    0                n/a
Setup WNS, slow (ps)        -2.7             +8.2
Hold WNS (ps)               -0.7             -3.9
Hold TNS (ps)               -1.3             -43.1
Insertion, slow (ps)        246 to 291       224 to 274
Clock pin slew (ps)         41.9             36.3
Slew, cap, fanout misses    33               33
Router markers              n/a              2
Antenna markers             n/a              0
Wire length (um)            n/a              150,827
Hold cells                  1,636 (4.6%)     1,636 (4.6%)
Wall time                   7 min            54 min
==========================  ===============  ===============

The router's passes went 4,910, 492, 201, 6, 3 and then two markers from
the tenth pass to the sixty-fourth. About 35 minutes of the 54 were spent
on those two.

The routed slice is pictured in ``tmu_slice_routed.png`` (M2 blue, M3 red,
M4 green, M5 orange, M6 purple, macros black). The M5 trunk and data wires
fill the way channel and the strip above the macros, and the M6 straps
cross the whole slice.

5 Trunk report
==============

``make slice-trunk`` on the routed database finds 102 trunk nets with
2,746 um of wire on M5 and M6, 164 um of pin access below M5 and 28.9 um
below M5 outside it, so it fails::

    net                                        trunk_um  access_um   below_um
    clknet_0_u_output.store_clk                   80.12       2.59       0.24
    clknet_1_0__leaf_u_queues.service_clk         52.50       3.57      11.56
    u_queues.service_clk                           0.00       0.26       1.69
    ...
    total (102 nets)                            2746.40     163.84      28.94
    TRUNK-FAIL 28.94 um of trunk wire below M5

Most of it is jogs of 1 to 3 um just past the 1 um pin-access reach, and
the short nets from a clock gate to the first buffer behind it, which the
global router leaves inside one tile and the detailed router then routes
on M2 and M3. One net, ``clknet_1_0__leaf_u_queues.service_clk``, drives
buffers and registers together, so the global router treats it as a leaf
and routes it low (11.6 um). The first run of the report also counted the
tree builder's dummy loads as buffers and so took 92 leaf nets for trunk
nets (1,029 um below M5); the report now counts a buffer only when its
output drives something. On the unrouted database of the global route the
report stops with ``TRUNK-ERROR 102 trunk nets have no routed wire`` and
exits non-zero. A run routed with the clock allowed on M2 was prepared but
not run.

The next run needs the buffer behind each clock gate placed a tile away
or the gate's output net given a route on M5, and the tree builder kept
from hanging registers on a net that also drives buffers.

6 Not checked
=============

The ECO stage was started on this database and stopped in its hold repair
when the work time ran out, so no ECO database, filled final database,
GDS, netlist, SPEF, views or sign-off run exists for this route.
