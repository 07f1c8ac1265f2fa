..
   ===========================================================================
   top_pipelining.rst
   Top pipelining and unit placement after the first placement
   ===========================================================================

===============================
Top pipelining and unit regions
===============================

1 Cause
=======

The first top placement missed the period by 752 ps (Top first
placement, section 4). Its worst paths crossed the die in one cycle, and
several crossed it twice. The register unit chose a slice reply beside
the slice pins and carried it back to the south strip. The merge chose
among receive buffers that stood beside the four slices. The service
arbiters stood at the slice pins and answered the completion path and
the serializer in the east strip in the same cycle. ``core_rst_n``
reached the ready and valid outputs and the synchronous reset tree
through the synchronizers' clear arcs.

2 Changes
=========

The RTL now puts a register at each end of every wire that crosses the
die, with nothing between, and keeps each handshake between units on one
side of such a wire.

* The register unit sends every request as a one-cycle pulse from a
  register and waits for a registered answer. The far unit holds the
  request (service operation, retire request, injected handle or tracker
  read) until it can serve it.
* Slice replies are sorted beside the slice pins into probe answers for
  the serializer and register replies for the register unit, which
  registers the OR of the four.
* Each slice output is registered at its pins and crosses to a
  three-entry queue beside the merge. The pin side keeps credits for that
  queue, so ``out_ready`` stays a register beside the pins. The top no
  longer stores status bit 3, which no code sets, and drives result bit
  95 to 0. The unconstrained endpoint of the first run is gone.
* The lookup buses are registered again between the two slices of each
  strip (T3). Each service channel has a register at the arbiter and one
  at the slice pins.
* Completions cross from the skid buffer at the west edge to a
  four-entry queue beside the done flags, under credits.
* Allocations, reservation returns, markers and retirements leave the
  merge and the serializer from registers. The event count takes each
  transfer from a register, so ``evt_ready`` meets no 32-bit carry.
* Only the ports are gated by the raw reset. Internal pushes and pops use
  the ungated ready and valid.

The latency from header accepted to ``res_valid`` is 15 cycles (one for
T3 and one for the merge queue), against the specification's 18. The
bench measures 15. Its latency run expected exactly 13 and failed on
that figure alone; the port interface and the bench now give 15, and all
11 runs pass (1000 headers per 1000 cycles under load, 999.8 with random
keys).

The functional constraints disable the clear-to-output arcs of both
reset synchronizers' registers, because the assertion is held for
several cycles and the release is a clocked path from the last register.
They check the scan ports for hold only, because scan data moves only
while ``scan_en`` is high and shift mode times it. The floorplan places
``hdr_ready`` and ``cpl_ready`` at the north end of the west edge,
``res_valid`` and ``evt_valid`` at the north end of the east edge, all
result and event pins north of the tracker, and ``core_rst_n`` and
``test_mode`` beside ``core_clk``.

3 Runs
======

All runs use the estimated slice view of the Top first placement record
and the 300.348 um by 390.42 um outline. The figures are these.

=====================  ==========  ==========  ==========  ==========
Figure                 T1          T3          T4          T5
=====================  ==========  ==========  ==========  ==========
Change                 first RTL   pipelined   regions     pipelined
Cells                  43,508      52,861      --          55,385
Flops                  6,350       9,522       --          9,523
Cell area (um2)        6,734.8     7,986.4     --          8,390.1
Utilization            58.8%       60.0%       --          60.4%
Setup WNS, slow (ps)   -752.3      -489.8      --          -337.2
Setup TNS, slow (ps)   -181,792    -107,986    --          -113,289
Hold WNS, fast (ps)    -18.5       -18.0       --          -17.5
=====================  ==========  ==========  ==========  ==========

T3 is the pipelined RTL. It showed two paths of its own: ``evt_ready``
through the 32-bit event count (-413.6 ps) and the scan inputs of the
south slices, which cross the die from the north edge (-257.8 ps). It
also showed that the placer had not put the units where the RTL assumes:
the service arbiters stood beside the slice pins again, so a probe or a
decrement still crossed the die twice in one cycle::

    Startpoint: u_serializer.marker_entry[21]$_DFFE_PP_
    Endpoint: g_service[2].u_arb.channel_data[70]$_DFF_P_
    -370.1   slack (VIOLATED)

T4 held the registers of the east units (merge queues, serializer,
completion checks, arbiters, event queue) to the east strip, the header
path to T2 and the completion skid buffer to the west strip, and the
core reset synchronizer beside ``core_rst_n``, with every cell of logic
that reached only one region joining it. Global placement keeps every
other cell out of a region, so the rest of the top had only the north
and south strips. It diverged at a density of 0.45 and again at 0.60::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low
    and increasing relative to minimum,and the HPWL has significantly worsened.

In T6 a region for the east units alone converged, but the header path
then entered repair at -650.3 ps (``u_ingress.bus_north``), and the run
was stopped there. The regions are not in the flow.

T5 is T3 with the registered event count, the hold-only scan port
checks and ``test_mode`` beside ``core_clk``, placed without regions. Repair reached -210.2 ps and legal placement
ended at -337.2 ps.

4 Worst paths of T5
===================

The worst endpoint groups at the slow corner are these.

========  =====  ==================================================
Slack ps  Count  Endpoint group
========  =====  ==================================================
-337.2    111    u_merge.merge_data[*]
-277.3    256    u_completion.query_select[*]
-264.8    36     u_merge.g_receive[*].u_queue.g_entry[*].value[*]
-249.0    158    g_service[*].u_arb.channel_data[*]
-229.5    36     u_merge.ram_write_data[*]
-222.0    3      u_completion.u_arrival.count[*]
-204.2    12     u_merge.tail[*]
-180.8    64     evt_data[*]
-113.7    2      evt_valid
========  =====  ==================================================

Each is a unit that the placer split along its own short paths. The
merge register stands at the north strip (223 um, 355 um) and the tail at
(246 um, 93 um), so the round-robin choice spans the east strip. The
completion's arrival queue stands in the west strip beside the skid
buffer, about 260 um from the C1 register, and the service arbiters again stand
beside the slice pins. The event output buffer stands beside the event
macros south of the tracker, so ``evt_data`` and the raw reset gate of
``evt_valid`` are about 240 um from their pins::

    Startpoint: core_rst_n (input port)
    Endpoint: evt_valid (output port clocked by core_clk)
      375.6 v _33304_/Y (AND2x6_ASAP7_75t_L)
      643.7 v evt_valid (out)
    -113.7   slack (VIOLATED)

``res_valid``, ``hdr_ready`` and ``cpl_ready`` meet their budgets with
220 to 300 ps to spare. The reply selection of the register unit
(-752.3 ps in T1) meets timing (+4.6 ps at its worst bit), and neither
the event count nor the scan ports appear among the failing endpoints.

5 Not closed and not checked
============================

T5 misses the placed target of -48 ps by 289 ps. The next step is to keep
the east units together without a hard region, for example by placement
guides that global placement treats as soft, or by RTL that gives the
merge, the completion checks and the arbiters fewer wide buses pulling
toward the slices. The event output buffer must stand beside its pins.

No clock tree, global route or hold repair was run, and the figures rest
on the estimated slice view. The early sign-off passed lock, sdc,
constrained and exceptions on the synthesized netlist, and also the tap
rule on the placed database of T5, where every exception matched a path.
Neither run had a Liberty view of the slice. With the estimate given as
all three corner views, constrained passed as well (no unconstrained
endpoint), and sdc failed only because that one estimate, read at every
corner, counts as a typical-only view. T4 to T5
were run from copies of the flow directory in a scratch folder, with the
slice view held fixed, so that the slice flow, which was changing at the
same time, was not rebuilt.
