..
   ===========================================================================
   slice_outline.rst
   Slice outline sized from placement
   ===========================================================================

=============================
Slice outline from placement
=============================

1 Cause
=======

The first placement used the specification's estimate of the outline,
81 um by 162 um, with the four way macros in two facing columns, the
descriptor macro on the east edge and the count regfile above it. The
placed slice held more cell area than the estimate of 2,800 um2, because
scan flops and the port buffers come on top of synthesis, and the core was
filled to 61.9% (cells, taps and macros over the core) against the
specification's 56%.

2 Fix
=====

The outline was sized from the placed figures: 3,286 um2 of cells, 64 um2
of taps and 4,448 um2 of macros need 13,920 um2 of core at 56%, which with
the 1.08 um core margin gives a die of 85.05 um by 170.1 um (2:1). The way
channel stays 14.04 um so that its rows keep a tap, and the channel in
front of the descriptor macro widened from 16.8 um to 18.2 um in the
outline that stands now.

The second run also picked up a newer RTL with 282 more flops, so it
landed at 57.6%, outside the 1.5-point tolerance of the project's target
check. The third run sized the outline again from that RTL: 3,502 um2 of
cells, 67 um2 of taps and 4,448 um2 of macros need 14,320 um2 of core, so
the die is 86.238 um by 172.53 um (1,597 sites by 639 rows, 2.0006:1).
The RTL then lost 403 flops (4,253 against 4,656), and the fourth run
fell to 53.8%. The fifth run sized the outline once more: 3,187 um2 of
cells, 68 um2 of taps and 4,448 um2 of macros need 13,750 um2 of core, so
the die is 84.564 um by 169.02 um (1,566 sites by 626 rows, 1.9987:1), and
it landed at 56.0%. The outline is fixed from the slice measured at RTL
freeze, and moves with the RTL until then.

3 Figures
=========

Every run is at placement (global placement with timing, port buffers,
repair_design, repair_timing, detailed placement) with ideal clocks, at the
slow corner with the long-life derates and 30 ps of uncertainty.

===============  ============  =============  ===============  ===============  ===============
Figure           S1            S2             S3               S4               S5
===============  ============  =============  ===============  ===============  ===============
Outline (um)     81.0 x 162.0  85.05 x 170.1  86.238 x 172.53  86.238 x 172.53  84.564 x 169.02
Cells (no taps)  22,868        24,078         24,155           21,822           21,766
Flops, all scan  4,374         4,656          4,656            4,253            4,253
Cell area (um2)  3,285.7       3,501.8        3,507.4          3,187.3          3,180.6
Utilization      61.9%         57.6%          56.0%            53.8%            56.0%
Setup WNS, slow  +13.5 ps      +14.0 ps       +42.9 ps         +15.8 ps         +15.4 ps
Setup TNS, slow  0             0              0                0                0
Hold WNS, fast   -16.0 ps      -14.9 ps       -14.4 ps         -13.9 ps         -16.2 ps
Vt mix           100% LVT      100% LVT       100% LVT         100% LVT         100% LVT
===============  ============  =============  ===============  ===============  ===============

Hold is the ideal-clock reading before any hold repair.

The worst endpoint groups of the fifth run (``3_2_place_stages.txt``)::

    slack_ps  count  endpoint group (slow corner, worst 1000 endpoints)
    15.4      113    u_output.out_data[*]
    62.9      4      u_queues.reserved[*]
    92.1      1      u_output.u_head_gate.u_icg
    95.9      3      u_output.u_store.count[*]
    105.5     3      u_output.u_store.read_ptr[*]
    110.0     1      u_count.s5_carry

The worst path enters at ``out_ready``, which arrives 576 ps into the
cycle under the 60/40 boundary split, and fans out through four buffers to
the load enable of the 114 ``out_data`` registers. It meets with 14 to 43 ps
depending on the buffering that repair finds, so no stage needs an RTL
change at placement, but it is the slice path with the least room. The
count stage (``u_count.s5_carry``) follows with 110 ps.

4 Not checked
=============

No clock tree, global route or hold repair was run, so the hold figure is
the ideal-clock reading and no overflow figure exists. Taps were placed
every 25 um, and the tap distance was not checked by signoff here.
