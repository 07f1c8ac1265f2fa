..
   ===========================================================================
   top_placement_round2.rst
   Anchor registers for the top's east units
   ===========================================================================

===============================
Top placement, anchor registers
===============================

1 Cause
=======

The worst paths of T5 (Top pipelining, section 4) came from units that
global placement split along their own short paths. The merge register
stood in the north strip and the tail in the south, the completion's
arrival queue stood in the west strip, the service arbiters stood beside
the slice pins, and the event output buffer stood beside the event macros,
about 240 um from its pins. Hard regions kept every other cell out and
made global placement diverge, so they were not used again.

2 Change
========

The top's placement settings now place a few groups of registers in fixed
rectangles before global placement and hold them FIRM. The placer treats
them as fixed and draws their logic to them. When the settings are read
again on the placed database, the registers are released, so that repair
and legal placement can resize and move them. No RTL was changed, and the
latency stays at 15 cycles.

The rectangles are these (um, on the 300.348 um by 390.42 um outline).

=======================================================  ======================  ==========
Registers                                                Rectangle               Count
=======================================================  ======================  ==========
Event output buffer                                      268, 280 to 298, 296    134
Merge register, tail, round-robin state, receive queues  230, 282 to 268, 332    1,533
Completion arrival queue, injected handle, C1 stage      228, 128 to 252, 152    160
Service arbiters, all but the pin-side registers         228, 215 to 256, 265    668
=======================================================  ======================  ==========

The event buffer and the merge stand north of the tracker beside the event
and result pins. The completion checks and the arbiters stand in the east
strip beside the serializer. The event RAM's read data now crosses about
230 um to the buffer, which the 218 ps access time of the macro leaves
room for.

3 Runs
======

All runs start from the synthesized, scan-swapped database of T5, with the
same slice estimate, and differ only in the anchors. T7 anchored only the
control registers of the merge (merge register, tail, read pointers and
counts) with the other three groups. T8 anchored the whole receive queues
as in the table. T9 added the ingress bus registers and each slice's
pin-side receive registers beside its ``out_ready`` pin.

=======================  ==========  ==========  ==========  ==========
Figure                   T5          T7          T8          T9
=======================  ==========  ==========  ==========  ==========
WNS entering repair      -341.1      -377.4      -309.9      -264.5
TNS entering repair      -124,703    -128,834    -101,197    -80,301
Failing endpoints        677         467         424         603
WNS after repair         -210.2      --          -98.2       -135.9
Cells                    55,385      --          55,067      57,657
Cell area (um2)          8,390.1     --          8,067.9     8,436.4
Setup WNS, slow (ps)     -337.2      --          -332.3      -462.5
Setup TNS, slow (ps)     -113,289    --          -122,059    -91,859
Hold WNS, fast (ps)      -17.5       --          -17.6       -18.5
=======================  ==========  ==========  ==========  ==========

T7 was stopped in repair, because T8 entered it 68 ps better. T9 lowered
the total but not the worst slack. Its worst paths were the register unit's
reply selection (``u_core_regs.reply_word``, -462.5 ps), which met timing
in T5 and T8, and the receive queue entries (-300.8 ps), which now load
from pin registers held at the far slice pins. The flow keeps the anchors
of T8.

In T8 every group that the anchors address meets timing after legal
placement. The ``core_rst_n`` gate of ``evt_valid`` now stands beside its
pin::

    u_merge.merge_data[*]          +159.1
    evt_data[*]                    +150.8
    evt_valid (from the buffer)    +147.5
    u_merge.tail[*]                +97.8
    evt_valid (from core_rst_n)    +330.6

``u_completion.query_select`` and the arbiters' ``channel_data`` are not
among the worst 1,000 endpoints.

4 Worst paths of T8
===================

The failures moved to the header path and to the pins that T8 did not
anchor.

========  =====  ==================================================
Slack ps  Count  Endpoint group
========  =====  ==================================================
-332.3    201    u_ingress.bus_north[*]
-310.6    57     u_slice1 (slice input pins)
-307.1    201    u_ingress.bus_south[*]
-247.4    8      u_event_queue.ram_high_data[*]
-120.6    12     u_ingress.reserved[*]
-99.5     2      hdr_ready
-96.3     2      cpl_ready
========  =====  ==================================================

The bus registers load from ``t1_slice`` through the header decision,
whose enable and select fan out to 201 registers that the placer spread
along the west strip::

    Startpoint: u_ingress.t1_slice[0]$_DFF_P_
    Endpoint: u_ingress.bus_north[30]$_SDFF_PP0_
    -332.3   slack (VIOLATED)

Repair brought the header path to -98.2 ps, and legal placement then lost
234 ps on it. The displacement was not examined. The ``u_slice1`` pins
are the ``out_ready`` and receive inputs of the south-west slice, whose
pin-side registers the placer drew toward the anchored queues. The path into
the event RAM's write data was not examined.

5 Not closed and not checked
============================

T8 misses the placed target of -48 ps by 284 ps and improves on T5 by
only 4.9 ps, although the groups it addresses now pass. The next step is
the header path, for example a register on the bus enable, since anchoring
its bus registers (T9) moved the failures elsewhere. The rectangles are written for this
outline and slice array and must move with them.

No clock tree, global route or hold repair was run, no sign-off check was
run on the T8 database, and the figures rest on the estimated slice view.
The runs used copies of the flow directory in a scratch folder.
