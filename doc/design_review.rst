..
   ===========================================================================
   design_review.rst
   Faults found in the architecture and their cover
   ===========================================================================

========================
Sacele-TMU design review
========================

1 Review
========

The architecture of Sacele-TMU was reviewed before any design work,
against the block's requirements alone, by reviewers who had no part in
it. The review was made in passes that each hunted one kind of failure:
ordinary operation at full rate, limits, errors and mode changes, and the
budgets. A fault was recorded only when a concrete case could be worked
through to the failure. Later work that changes the architecture is
reviewed in the same way, and its rows are added here.

Rows DR-1 to DR-14 are the faults of the first review. DR-15 and DR-16
are two smaller points taken in with them. Rows DR-17 to DR-22 were found
by working cases through the Sacele-TMU specification and the Sacele-TMU
port interface after the first review, and rows DR-23 to DR-28 by a
second review of the plan. Their fixes are now in those documents.

A test or check is marked planned until it exists and has passed.

2 Findings
==========

The findings are these.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 34 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The header fields added up to 200 bits on the 192-bit port, with a
       32-bit protection key.
     - serious
     - The protection key is 24 bits in the header and in the descriptor,
       so the header is 192 bits (Sacele-TMU port interface, sections 3.1
       and 3.2).
     - ``+test=tables`` and ``+test=cases``, field checks against the
       reference model (pass)
   * - DR-2
     - A 280 um by 365 um top die cannot hold the 2x2 slice array
       (2 x 162 + 10 = 334 um) and two 20 um strips (374 um). Strips cut
       to 15 um would carry 320 to 440 wires on about 500 usable tracks.
     - serious
     - The outline follows from the measured slice, near 295 um by 384 um
       at 1.3:1, fixed at RTL freeze (Sacele-TMU specification, section
       6.2).
     - ``scripts/check_targets.py`` (passes on the top floorplan), top
       placement records in ``runs/`` (done), congestion map after global
       route (planned)
   * - DR-3
     - The head waited at a retire marker until no decrement for that
       slice was in flight. At full rate a slice receives a decrement
       every few cycles, so the wait never ends, the 2048 positions fill
       and headers stop until the block drains.
     - serious
     - At the marker the serializer sends a count probe down the slice's
       in-order service channel, behind every earlier decrement, and
       writes RETIRED or BUSY from the count it reads (Sacele-TMU
       specification, sections 2.3 to 2.5).
     - ``+test=workload``, retires under load with the throughput figure
       held (passes)
   * - DR-4
     - A retire request took a tracker position at the merge that T2
       never reserved. With the tracker full, a second marker blocked the
       slice output while the first waited for a count that could only
       leave through it. An unreserved position could also reach
       head + 2048 and overwrite the head's record.
     - serious
     - Markers wait in a 4-entry marker queue, whose slot the register
       unit reserves before the request is sent (a RETIRE that finds no
       free slot is refused with ERROR, DR-23), and take no tracker
       position. Probe replies
       return on the side bus (Sacele-TMU specification, sections 2.3 and
       3.1, Sacele-TMU port interface, section 5.3).
     - ``+test=tracker_full``, two retires on one slice with 2048
       positions outstanding (passes)
   * - DR-5
     - The head could not see a marker, because only a tracker read would
       show it and the single-port tracker is written every cycle at full
       rate. Writing the marker also took a merge cycle, so every retire
       cost one header.
     - serious
     - The marker queue holds slice, descriptor and tail position, and a
       marker enters it in the same cycle as another slice's result
       (Sacele-TMU specification, section 2.2).
     - ``+test=workload`` (passes)
   * - DR-6
     - A decrement needed output space for a possible error event, so
       ``cpl_ready`` fell while ``res_ready`` was held low. A DMA engine
       that frees a job slot only on completion then deadlocks with the
       block.
     - serious
     - Decrements and probes need no output space. A decrement at zero
       adds to a per-slice count, which the top turns into an UNDERFLOW
       event when the event queue has room (Sacele-TMU specification,
       sections 3.1 and 3.2, Sacele-TMU port interface, section 5.2).
     - ``+test=backpressure``, ``cpl_ready`` high while ``res_ready`` is
       low (passes)
   * - DR-7
     - With four lookup credits a slice loses headers under uniformly
       random keys. Five headers in a row to one slice (one run in 1,024)
       stop in-order dispatch until a credit returns, and the balanced
       workload never shows it.
     - serious
     - Each slice has a 6-entry lookup queue and as many credits
       (Sacele-TMU specification, sections 2.1 and 3.2). On the credit
       loop as built the dispatch model gives 0.273 headers lost in a
       thousand for six entries and 0.027 for seven (Sacele-TMU models,
       section 5), so six miss the target of well under one in a
       thousand. The fix is open.
     - ``+test=random``, which prints its own rate over 100,000 cycles
   * - DR-8
     - After a core reset alone, completions still held by the DMA engine
       match new positions of the same index and generation, mark new
       operations done and decrement the wrong descriptors.
     - serious
     - After the sweep ``hdr_ready`` stays low, and completions are
       dropped and counted in DROPPED until software sets ENABLE once the
       DMA engine has flushed. CORE_RESET_SEEN reports the reset
       (Sacele-TMU port interface, sections 4.2 and 6).
     - ``+test=core_reset``, old completions returned after the reset
       (passes)
   * - DR-9
     - One lost completion stopped the head for good. After 2048 more
       positions ``hdr_ready`` stayed low, with no way out but a core
       reset.
     - serious
     - FORCE_COMPLETE completes one position by hand, and rejected
       completions are counted in REJECTED (Sacele-TMU port interface,
       sections 4.3 and 5.2).
     - ``+test=lost_completion`` (passes)
   * - DR-10
     - A fabric reset during a core register read left a reply owed, and
       the first access after the reset received the old reply.
     - serious
     - The core side takes no new request until the owed reply has come
       back and been dropped, with ``ahb_hreadyout`` low meanwhile
       (Sacele-TMU port interface, section 6).
     - ``+test=fabric_reset``, reset during a COUNT_READ (passes)
   * - DR-11
     - An insertion budget of 250 ps in the slice and 300 ps above it
       becomes 612 ps under the 1.113 slow-corner derate, over the 590 ps
       limit.
     - minor
     - 235 ps in the slice and 295 ps from ``core_clk`` to the slice pins
       underated, which is 590 ps at the slow corner with the derate
       (Sacele-TMU specification, section 8.2).
     - Insertion-delay script on the routed levels (planned)
   * - DR-12
     - An early clock-cell derate of 0.912 (0.95 x 0.96) took the looser
       of the two readings of -4% on top of the sign-off OCV.
     - minor
     - 0.91, the tighter reading (Sacele-TMU specification, section 8.1).
     - Constraint scripts and the ``sdc`` check of ``signoff --early``
       (passes at both levels)
   * - DR-13
     - WAYS moves area (one 702 um2 macro a way) far more than cells
       (about 200 a way), so tuning it to the cell count would change the
       macro count and the outline.
     - minor
     - WAYS is set counting cells and macros together, 4 expected, which
       gives the 16 way macros of the Sacele-TMU specification, section
       4. A miss on the cell count corrects the planned size instead.
     - First synthesis record in ``runs/`` (done, WAYS stays 4)
   * - DR-14
     - A drop split of 1.0% in the slice and 2.0% at the top left the top
       short. At about 1.4 W/mm2 fed from the M9 straps the top reads over
       2%, while a slice's own drop is a few tenths of a percent.
     - minor
     - 0.5% in the slice and 2.5% at the top, in the locked limits
       (Sacele-TMU specification, section 7).
     - ``ir`` check of ``signoff`` at each level (planned)
   * - DR-15
     - Gating every ready output with its domain's reset would hold
       ``ahb_hreadyout`` low during a fabric reset, while AHB-Lite
       requires every slave to drive it high in reset.
     - minor
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY while the
       fabric domain is in reset (Sacele-TMU port interface, section 6).
     - ``+test=fabric_reset`` (passes)
   * - DR-16
     - The port interface states the edge of ``res_valid``, so the
       latency needs an exact count. From acceptance at edge *n* the
       registers are T0 (*n*), T1, T2, S0 to S7, the receive buffer, the
       merge register and the ``res_data`` register (*n* + 13), which
       leaves 5 cycles of the 18-cycle limit for registers on long top
       wires.
     - minor
     - The count is stated register by register in the Sacele-TMU
       specification, section 2.8. Pipelining the long top wires later
       added T3 and the merge queue, so the port interface, section 5.1,
       gives *n* + 15, within the limit of 18.
     - ``+test=latency`` (passes, 15 cycles)
   * - DR-17
     - ``out_ready`` is registered in the top and again in the slice, so
       the slice acts on a ready two edges old. After ``res_ready`` rises
       with all four slices backlogged, the merge takes from slice 0 once
       in four cycles. Its two-entry receive buffer fills at two edges,
       and the slice sends two more results before it sees the ready
       fall, which the buffer cannot hold.
     - serious
     - ``out_ready`` is the one slice input
       taken without a slice-side register, so the loop holds only the
       top's register, which the two-entry buffer covers. The path from
       that register to the slice's output FIFO takes the boundary split
       of 60% top and 40% slice (Sacele-TMU specification, section 3.1).
     - ``+test=backpressure`` and ``+test=stress`` (pass)
   * - DR-18
     - Software writes ENABLE and ``core_rst_n`` falls while the request
       is crossing. The core cannot acknowledge in reset, so
       ``ahb_hreadyout`` stays low through the reset (for good if
       ``core_clk`` is stopped) and the 256-cycle sweep. The core then
       takes the waiting request as new and sets ENABLE before the DMA
       engine has flushed, which is the case of DR-8.
     - serious
     - The fabric side ends an access in flight with an ERROR response
       once its synchronized CORE_READY falls, and the core side takes a
       request only after its sweep has ended (Sacele-TMU port interface,
       section 6).
     - ``+test=core_reset``, a register write in flight at the reset
       (passes)
   * - DR-19
     - Two RETIRE commands on slices 0 and 1, issued while no header
       passes, reach the merge with the same tail (say 100). Both events
       carry position 100, so the port interface's rule that retirement
       events leave in increasing order of *p* cannot hold, and a bench
       written from it fails a correct design.
     - minor
     - Retirement events leave in the order in which their requests
       reached the merge, so *p* never decreases (Sacele-TMU port
       interface, section 5.3).
     - ``+test=stress`` (passes)
   * - DR-20
     - With ``evt_ready`` low the event queue fills and the head stops,
       yet completions for up to 2048 positions are still accepted. If
       300 of them carry parity-correct handles that name a zero count in
       slice 2, the slice's 8-bit underflow count wraps, and the top can
       no longer send one UNDERFLOW event for each decrement as the port
       interface promises.
     - minor
     - One UNDERFLOW event is sent for each decrement at zero. If more
       than 255 of one slice wait for room at once, the slice's byte
       wraps and 256 of them are lost, which the port interface states
       (section 5.2). The UNDERFLOW register still counts every one.
     - ``+test=lost_completion``, one event for each decrement (passes);
       the wrap itself is not tested
   * - DR-21
     - A RETIRE write waits with ``ahb_hreadyout`` low for a marker slot,
       which needs the event port to move, and for a lookup credit, which
       needs ``res_ready``. If the agent that drains events or results
       waits on the same AHB-Lite bus (a processor that empties the event
       ring), the bus and the block wait on each other for good.
     - minor
     - A RETIRE no longer waits for a marker slot (DR-23). It still waits
       for a lookup credit of its slice, which needs ``res_ready`` only
       while that slice's results are held. The result and event
       consumers must not depend on the register port (Sacele-TMU
       integration notes, section 9).
     - ``+test=retire_waiting``, a RETIRE waiting on ``res_ready``
       (passes)
   * - DR-22
     - Every register clears on a clock edge. A bank behind a clock gate whose enable is low in reset sees
       no edge and keeps its power-up value, so a gated queue valid bit or
       credit counter starts random.
     - minor
     - Each clock gate is held open while its domain's synchronized reset
       is asserted, or a register that needs a reset value is left
       ungated (Sacele-TMU specification, section 5.3).
     - Four-state reset simulation, ``make xcheck`` (passes at both
       levels)
   * - DR-23
     - The DMA engine loses the completion at the tracker head, so the
       head stops, and software retires until all four marker slots are
       taken. The next RETIRE held ``ahb_hreadyout`` low until a slot
       freed, which needs the head to move, which needs a FORCE_COMPLETE
       on the same stalled port. Only a core reset recovered.
     - serious
     - A RETIRE that finds no free marker slot gets an ERROR response at
       once and does nothing (Sacele-TMU port interface, sections 4.1 and
       5.3).
     - ``+test=retire_refused``: four RETIREs wait, the fifth is refused
       after 6 wait states, FORCE_COMPLETE frees the head and the retry
       is taken (failed before the fix, passes)
   * - DR-24
     - With ``res_ready`` low and slice 0's output FIFO full, a retire
       request for slice 0 that waits for output space at the front of
       an in-order service queue would hold the decrements behind it, and
       so ``cpl_ready``, while the DMA engine waits for results.
     - serious
     - No change. A retire request travels in the slice's lookup queue,
       and decrements and probes in its service queue, so they pass it
       (Sacele-TMU port interface, section 5.3).
     - ``+test=retire_waiting``: 40 completions taken with ``res_ready``
       low and a RETIRE waiting (passed before and after)
   * - DR-25
     - If the count regfile's read address left in S3, an update written
       at the end of S6 three cycles earlier would be missed, because
       the bypass covers only the two operations ahead.
     - serious
     - No change. The read address leaves in S4 and the data arrives in
       S5, where the S6 register and the S7 copy of the last write are
       the two bypass sources (Sacele-TMU specification,
       section 3.3).
     - Slice ``+test=bypass``, 63 operation pairs at gaps of 1 to 4
       cycles (passes; fails with the S7 bypass removed), and the count
       pipeline model
   * - DR-26
     - A retire request of slice 0 waits behind three results while a
       later one of slice 1 reaches the merge first. Its event leaving
       first, or the earlier request taking the later position, were
       both open.
     - minor
     - Events leave in the order their requests reach the merge, and
       each takes the tail at that point as its position, so positions
       never decrease (Sacele-TMU port interface, section 5.3). The
       reference model does the same.
     - ``+test=retire_order`` and ``make -C model check`` (passed before
       and after)
   * - DR-27
     - In the cycles after ``fabric_rst_n`` rose, ID and STATUS answered
       with no wait state while STATUS was still held in reset, so a
       write to it ended OKAY and was lost.
     - minor
     - Every access whose address phase follows the release is held
       until the fabric domain has left reset, ID and STATUS included
       (Sacele-TMU port interface, section 6).
     - ``+test=fabric_release``, accesses in the first and second cycle
       after release (failed before the fix, passes)
   * - DR-28
     - An asynchronous ``core_rst_n`` gated ``cpl_ready``, ``res_valid``
       and ``hdr_ready`` between ``core_clk`` edges, so a DMA engine out
       of reset could see ready change just before its own clock edge.
     - serious
     - Both reset edges pass the synchronizer, and each gated output has
       its own copy of the last reset register, so every output changes
       only after a clock edge of its domain (Sacele-TMU port interface,
       section 6, Sacele-TMU specification, section 5.2).
     - ``+test=reset_edges`` (failed before the fix, passes) and the
       four-state simulation, ``make xcheck`` (passes)

3 Implementation findings
=========================

Rows RV-1 to RV-10 are faults of the implementation, taken from the
records and sign-off reports of the first ``make signoff`` of both levels
(T40, T41), of later top runs (T54 to T60) and from the checks of the
hand-off views. A row names the run
that covers its fix, or what is still open.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 34 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RV-1
     - ``make signoff`` took about 584 minutes. The top's detailed route
       ran 52 passes for one M4 spacing marker at the low event memory
       (T33 to T47), 100 to 140 minutes a route, twice a run, and every
       step ran after the one before.
     - serious
     - The two event memories stand 0.48 um apart, so the upper one's
       lowest M4 pin is no longer 48 nm from the lower one's full-height
       obstruction. ``make signoff`` runs the slice's sign-off run and
       checks beside the top's flow, and the top's checks beside its
       sign-off run. The 300-minute target is open.
     - T48: no marker after 14 passes, 101 minutes (``runs/top_t48.rst``).
       ``make signoff`` of commit 919715a (T54, ``runs/top_t54.rst``):
       the top's detailed route ended with no marker; the run stopped
       after 161 minutes when the top's ECO stage failed, so its whole
       time is not measured.
   * - RV-2
     - The top's stock tree spans level nets over 200 um from one BUFx24,
       hangs macro clock buffers far from their memories, and its spread
       grows from about 30 ps after the tree to 66 to 112 ps at global
       route. Skew, clock slew, trunk wire below M6 and most hold misses
       follow from it.
     - serious
     - A planned trunk with taps, leaf trees per strip and macro buffers
       beside their pins (Sacele-TMU specification, section 6.3). The
       flow's tree stage since commit 8570968; since commit 08d7f37 the
       trunk nets that stray below M6 at global route take the guides of
       a route of the trunk alone on M6 and M7.
     - Trial 8 of ``runs/top_clock_trunk.rst`` at global route (spread
       38.2 ps, clock pins 26.8 ps). T43, T45 and T49 tried the stock
       tree and missed. T54 routed: spread 57.2 ps, latest register
       514.2 ps, clock pins 27.4 ps at the slow corner, 2,320 um of
       trunk wire below M6; T55 with the trunk guides: 279.5 um (zero
       not met). No trunk tree has reached sign-off.
   * - RV-3
     - Slice 1's result words from the merge's pin-side registers to its
       receive queue miss setup (-21.5 ps at sign-off on T41).
     - serious
     - The wire budget (Sacele-TMU specification, section 8.4) holds
       every die-crossing bus, and only this one misses it: 702 um of
       route for 465 um, 71% below M5, with 21 repeaters from three
       repair passes. Rebuffering once on M6 and M7 is the fix planned
       first, and a pipeline register the second.
     - ``make wire-budget`` (fails on T41, -38.3 ps)
   * - RV-4
     - The ECO stage met setup and hold before its route, and its route
       took both back and moved clock nets that it had not edited.
     - serious
     - The stage's hold repair keeps a 60 ps setup margin, and the stage
       compares its routed result with what it found and fails without
       a database when setup, hold or slew are worse. Clock nets are not
       yet kept as routed.
     - T50 repeats the failing case (the stage before the comparison:
       setup -4.9 to -64.3 ps after its route). The comparison failed
       T54's stage (setup -0.5 to -44.6 ps, 901 markers with the
       untouched wires kept). Since commit c6ae5ed the stage routes every
       net again: T55 ended with no marker and hold met at the fast
       corner, and still failed on setup (-6.7 to -44.0 ps).
   * - RV-5
     - At the fast corner a slice's internal latency shrinks more than
       the top's branch to the merge's pin-side registers (slice 0's pin
       at 109.9 ps against 366.6 ps), so slice result words miss hold.
     - serious
     - The planned trunk balances the top with the slice tree's own SLVT
       buffers, so both keep the same share of their slow-corner latency
       (Sacele-TMU specification, section 6.3).
     - Trial 8 of ``runs/top_clock_trunk.rst`` (slices' latest registers
       at 298.5 to 315.3 ps fast against the top's mean of 298.2 ps).
       Not yet routed.
   * - RV-6
     - ``set_timing_derate`` has no corner, so a session with both
       corners loaded repairs under both long-life sets at once.
     - minor
     - Each repair runs under the derates of the corner that it judges
       (setup slow, hold fast, with a 60 ps setup margin for the slow
       corner's ageing derate). On T41's final database the flow's
       figures under those derates equal sign-off's: setup -21.5 ps,
       hold -39.2 ps at the fast corner, 256 slew misses.
     - T41's final reports against its sign-off run
   * - RV-7
     - In the slice, stacked way memories abutted left M4 spacing
       markers at their seam, and the clock pin 12 nm off its M5 track
       had no clean access.
     - minor
     - The way memories stand ten M4 pitches apart and the clock pin on
       the nearest M5 track, both in the slice's floorplan.
     - R13 to R15 route with no marker; R15 signs off.
   * - RV-8
     - ``write_timing_model`` leaves ``set_timing_derate`` out, so the
       slice's timing views that the top's flow and sign-off read carry
       no derates (up to 37.8 ps optimistic against flat derated timing).
     - serious
     - The hand-off models are shifted to the flat derated timing at
       their ports, at the slow, typical and fast corners. The top's
       flow and the top's sign-off run read the slice's committed
       hand-off views, so the top can start beside the slice's flow,
       and the slice's sign-off run compares them with its rebuilt
       views.
     - ``make handoff-check`` (passes at the three corners on R15's
       views). T51 to T56 read them; none has reached sign-off.
   * - RV-9
     - After the ECO stage's route, 316 pins exceed the 90 ps slew limit
       at the slow corner (T58). Scan registers drive three or four loads
       at 90 to 92 ps, and buffers that the stage's own repair spaced by
       the wire estimate drive routed wires up to four times their
       nets' bounding box in the east strip's crowded rows.
     - serious
     - On the extracted parasitics the stage gives each LVT driver of a
       pin over the limit its SLVT twin (same abstract, no wire moves),
       undoing a swap that takes hold below its margin. A second repair
       then sizes up the buffer drivers that are still short, buffers
       the other drivers, and routes only the edited nets, twice; its
       result is kept only when it is better.
     - On T58's database (``runs/top_t59.rst``, sections 2 and 4): 316
       to 82 pins with the swap, then 14 and 6 with the two passes of
       the second repair (T60), setup and hold unchanged. Four nets
       whose routed wire sets the slew stay open.
   * - RV-10
     - The constraints set the port delays from the clock's mean arrival
       at the registers when they are read. The final stage read them
       before its parasitics, so its report timed the ports against an
       unannotated clock (T58: hold -7.6 ps slow and -1.6 ps fast,
       against +0.8 and +4.2 ps with the same SPEF read first).
     - minor
     - The final and ECO stages read the constraints again after each
       read of parasitics.
     - ``runs/top_t59.rst``, section 3
