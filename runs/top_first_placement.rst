..
   ===========================================================================
   top_first_placement.rst
   First top placement against the slice estimate
   ===========================================================================

=====================
Top first placement
=====================

1 Set-up
========

The top was synthesized with ``tmu_slice`` as a black box and placed
around four copies of the estimated slice abstract (86.238 um by 172.53 um,
written from the placed slice with ideal clocks, so every figure that
crosses a slice pin is an estimate). The outline is 305.748 um by
397.44 um (1.30:1), with 10 um channels in the slice array, 20 um north and
south strips, a 45 um west strip and a 74 um east strip that holds the
tracker against the east edge and the two event words below it.

Synthesis gave 25,714 logic cells (3,659 um2) and 6,350 flops, against the
specification's estimate of 14,000 cells for the top's own logic::

    25721 3.92E+04 cells
     6346 1.85E+03   DFFHQNx1_ASAP7_75t_L
        4    1.516   DFFASRHQNx1_ASAP7_75t_L
       68   18.837   ICGx2_ASAP7_75t_L

The four flops with an asynchronous clear are the two reset
synchronizers. The other 6,346 became scan flops on chains 16 to 18
(2,085 or 2,086 each, ``core_clk``) and 19 (91, ``fabric_clk``).

2 Unconstrained endpoints
=========================

Global placement stopped on the stage check::

    Warning: There are 4 unconstrained endpoints.
      u_merge.g_receive[0].capture_store[80]$_DFF_P_/D
      ...
    FLOW-ERROR check_setup: Warning: There are 4 unconstrained endpoints.

Bit 80 of the slice output is bit 3 of the status field, which no status
code sets, so the slice drives that pin from a tie cell and its timing
view has no arc to it. The top's receive buffers still store the bit. The
check is right to stop the flow, and the fix belongs in the RTL (the top
should not store a bit that is constant, or the field should be three bits
at the slice boundary). To measure the rest of the top, the two placement
stages were run once more from a scratch copy in which the check only
reports.

3 Figures
=========

=============================  ==================
Figure                         First run
=============================  ==================
Cells (no taps, no macros)     43,508
Cell area (um2)                6,734.8
Buffers from repair_design     6,510 in 2,470 nets
Utilization (slices count)     58.8%
Setup WNS, slow                -752.3 ps
Setup TNS, slow                -181,792 ps
Hold WNS, fast (no repair)     -18.5 ps
=============================  ==================

repair_timing stopped at -714.9 ps with ``RSZ-0062 Unable to repair all
setup violations``, and legalization cost another 37 ps.

4 Worst stages
==============

The worst endpoint groups (``3_2_place_stages.txt``, slow corner) are
these. Each needs an RTL pipeline register or a change of structure; the
placement cannot close a gap of this size.

========  =====  =============================================
Slack ps  Count  Endpoint group
========  =====  =============================================
-752.3    127    u_core_regs.g_data[*].value[*]
-666.0    1      res_valid
-593.4    11     u_merge.ram_address[*]
-575.8    1      u_merge.ram_enable
-553.3    12     u_serializer.outstanding[*]
-538.7    2      cpl_ready
-530.0    12     u_merge.marker_position[*]
-473.4    1      hdr_ready
-467.2    52     u_event_queue.events_sent[*]
-465.1    30     u_serializer.u_markers.g_entry[*].value[*]
-457.6    1      u_ingress.returned
-455.8    4      u_merge.out_ready[*]
-402.5    115    u_merge.merge_data[*]
-340.1    151    g_service[*].u_arb.svc_data[*]
-276.5    4      u_slice1 (slice input pins)
========  =====  =============================================

Two paths show the pattern. ``u_core_regs.command`` (south strip) decodes
into the slice reply select, whose gates sit in the north strip beside
slices 0 and 2, and the result returns to ``u_core_regs.g_data`` in the
south strip: about 800 um of wire in one cycle. ``core_rst_n`` (north
edge) gates ``res_valid``, ``cpl_ready`` and ``hdr_ready`` at the west and
east edges within the 440 to 580 ps that the port budgets leave, through
a buffer tree that the placer's timing mode built early and that passes
the south strip on its way.

5 Rebuilding the buffer trees
=============================

The reset path above suggested that the buffer trees kept from the
placer's timing mode were at fault, so a second run removed every buffer
before ``repair_design`` and let it build the trees from the final
positions. It made matters worse at both levels, and the change was taken
out again.

============================  ==========  ==================
Figure                        Trees kept  Trees rebuilt
============================  ==========  ==================
Top, buffers removed          none        13,591
Top, buffers from repair      6,510       32,504
Top, WNS entering repair      -745.9 ps   -1,939.7 ps
Top, failing endpoints        658         1,866
Slice, failing endpoints      14 (S1)     190 (WNS -713.6 ps)
============================  ==========  ==================

6 Floorplan and scan targets
============================

The project's target check on this database passed the outline, pin
edges, slice array, tracker and routing layers, and missed two:

* The vertical channel measured 10.04 um, because ``place_macro`` moved
  the east column up to the next site. The floorplan now rounds every slice
  corner down onto the site and row grid, and the later floorplan on the
  300.348 um by 390.42 um outline measured 9.98 um and 9.99 um.
* Chains 16 to 18 and the slice chains that cross the die were reported as
  reaching no scan output. Their nets carry more than eight repeaters, which
  is the check's limit for following buffers; with that limit raised in a
  copy of the check, all 20 chains traced from input to output on one clock
  each (0 to 2,085 flops).

7 Not checked
=============

No clock tree, global route or hold repair was run. The figures rest on
the estimated slice view. The scratch copy differs from the flow only in
the unconstrained-endpoint check.
