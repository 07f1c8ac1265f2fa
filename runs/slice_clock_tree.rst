..
   ===========================================================================
   slice_clock_tree.rst
   Slice clock tree, slew and hold repair
   ===========================================================================

====================
Slice clock tree
====================

1 Set-up
========

The tree is built on the placed slice (run S6 in the run table) by
``clock_tree_synthesis`` with BUFx16f at the root and BUFx4, BUFx8 and
BUFx12f in the tree, clock wires estimated on M5 and M6. The macros' clock
pins are taken off the clock net before the tree is built and joined to the
register tree after it. The constraints are then read again with the tree
built, setup is repaired under the slow corner's derates and hold under
both sets of derates at once, and the cells are legalized. Every figure
below is at placement parasitics, setup and insertion at the slow corner
with the long-life derate, hold at the fast corner.

2 Runs
======

C1. The first tree stopped in hold repair::

    [INFO RSZ-0046] Found 3271 endpoints with hold violations.
        final |      47 |    4913 |            0 |    +4.6% | -23.506 | -3406.622 | ...
    [ERROR RSZ-0060] Max buffer count reached.

Two causes showed in the reports. The scan enable reached all 4,253 scan
flops unbuffered (23.6 ns of slew), because ``repair_design`` leaves a net
under case analysis alone. And hold repair had only BUFx2 to work with, so
each short scan hop between two branches of the tree took several buffers.
The fakeregfile's write clock ``wclk`` also stayed on the tree, because
only register clock pins were taken off.

C2. The placement stage now lifts the case on ``scan_en`` for its repair
(789 buffers), hold repair may use the HB delay cells, and every macro pin
that the Liberty marks as a clock is taken off. Hold closed with 1,773
delay cells (5.0% of cell area). The clock pin slew reached 77 ps on the
leaf nets that the way macros had joined, because a fakeram clock pin
loads 25 fF.

C3. Each macro clock pin got a BUFx4 of its own, driven from the net above
the nearest leaf buffer, and a buffer was placed at the clock pin. The port
net had been 20 fF of wire from the pin at the north-east corner to the
root, driven by the modelled BUFx4 with an 89 ps edge. Insertion fell by
10 ps, but the macro pins still saw 70 ps.

C4 and C5. Leaves and macro buffers became BUFx12f, with clusters of 14
within 25 um. The spread of arrivals fell from 65 to 43 ps. A register that
the tree builder had hung on a level-one net 70 um from its driver then
read 144 ps of slew.

C6 and C7. A slew pass after the tree sizes up any tree buffer whose loads
see more than 36 ps, and moves a register still over that from an upper
net to the nearest leaf net (74 registers). C6 gave those registers
buffers of their own instead, which lifted the latest arrival from 278 to
321 ps, so C7 moves them.

3 Figures
=========

The figures of each run, at the end of the stage, are these.

====================  ==========  ==========  ==========  ==========  ==========
Figure                C2          C3          C5          C6 (tree)   C7
====================  ==========  ==========  ==========  ==========  ==========
Setup WNS, slow (ps)  +1.7        +3.0        +1.8        -48.8       +2.6
Hold WNS, fast (ps)   +0.9        +1.2        -1.8        -120.3      +1.1
Insertion, slow (ps)  222 to 295  213 to 279  236 to 278  239 to 321  240 to 284
Mean insertion (ps)   272.4       262.8       256.3       259.7       260.3
Arrival spread (ps)   72.7        65.4        42.4        82.2        43.4
Clock pin slew (ps)   77.2        69.8        144.2       35.5        35.3
Hold cells            1,773       1,825       1,602       not run     1,540
Hold cell area        5.0%        5.2%        4.5%        not run     4.3%
====================  ==========  ==========  ==========  ==========  ==========

C6 was stopped after its tree figures. Hold here is read under both sets
of derates, which is about 10 ps pessimistic at the fast corner, and the
last column's 1.1 ps is under the fast set alone.

4 Open points
=============

Insertion is measured from the clock port with the constraints' driving
cell, at the slow corner with the long-life derate. The mean, 260 ps, is
within the slice's share of about 262 ps, but the latest register (284 ps)
is 22 ps over it. Most of the depth is the gated branches: root, two tree
levels and a balancing buffer ahead of each clock gate, then three levels
below it. The tree builder gives the 16 clock gates a tree of their own, as
it does macros, and balances the ungated registers against it with delay
buffers. A tree with the gates drawn together near the root would remove a
level, and is the next change to try.
