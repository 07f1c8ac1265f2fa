..
   ===========================================================================
   models.rst
   Protocol models, reference model and queue sizing
   ===========================================================================

==============================
Sacele-TMU models
==============================

1 Design
========

Two Murphi models check the parts of Sacele-TMU where requests meet on one
resource. ``model/retire.m`` checks the retirement protocol at message level
and ``model/count_pipe.m`` checks the slice count stage cycle by cycle. Both
are run by ``make model`` with Rumur (Debian package ``rumur``), whose
generated C is compiled with ``-O2 -mcx16``. A run that takes more than 300
seconds fails. ``model/tmu_model.py`` is the executable reference model of
the Sacele-TMU port interface, and also holds the cycle model of header
dispatch from which the lookup queue is sized. ``model/gen_cases.py``
writes the directed lookup cases of ``tests/cases/lookups.hex``.

The model targets are these.

=================================  ===========================================
Target                             Work
=================================  ===========================================
``make -C model model``            both models, each must end with no error
``make -C model counterexamples``  each model with one fix removed, each must
                                   fail with its own assertion
``make -C model sizing``           lookup queue sizing table (section 5)
``make -C model cases``            rewrites ``tests/cases/lookups.hex``
=================================  ===========================================

Generated files go to ``BUILD`` (``../build/model`` unless set), and
``THREADS`` (4) sets the verifier's threads.

2 Retirement protocol model
===========================

2.1 Scope
---------

Every rule of ``retire.m`` is one message step, and queues keep their order,
so every relative timing of the dispatcher, the slices, the merge, the
serializer, the completion path, the register unit and the environment is
explored. The environment offers headers, holds results and events for any
time, returns completions in any order, writes RETIRE commands and writes
descriptors valid again. A message that its receiver does not expect stops
the check with an error.

The model has the following sizes, chosen as the smallest at which
requests collide.

====================  =====  =================================================
Item                  Size   Note
====================  =====  =================================================
slices                2
descriptors           2      one in each slice
tracker positions     4      kept as offsets from the head
lookup queue          2      per slice, credits from the dispatcher
service queue         2      per slice, credits from the top
slice output FIFO     2      lookups and markers start only with room
result buffer         1      ``res_ready`` free
marker queue          2      slots reserved by the register unit
event queue           1      ``evt_ready`` free
====================  =====  =================================================

Two RETIRE commands on one slice are two RETIRE commands of its single
descriptor, both holding marker slots at once. This is the full-tracker
case of the design review (DR-4) once the four positions are taken.

2.2 Properties
--------------

The checks of the retirement model are these.

=========================================  ===================================
Check                                      Kind
=========================================  ===================================
a position is written only while free;     assertion at the merge
tail never passes head + 4
a completion of an outstanding position    assertion at the completion path
with a clear flag is accepted, a repeated
one is rejected
count of each descriptor = OK results      invariant
still in the slice + positions not yet
completed + decrements still queued
a header dispatched after its RETIRE       assertion at the slice
completed sees the descriptor invalid
event only with its marker at the head,    assertion at the serializer
no operation of the descriptor anywhere,
and a probe count of zero (BUSY never
occurs with honest completions)
markers in merge order between head and    invariant
tail; the head never passes the oldest
marker, also when retiring two a cycle
credits conserved, no queue overrun        invariant and assertions
probe reply, write acknowledgement,        error on an unexpected message
marker or result without its slot
everything drains from every state while   liveness (every state can reach
``res_ready`` and ``evt_ready`` are free   the empty state)
every handle held by the DMA engine can    liveness, also with ``res_ready``
be returned                                and ``evt_ready`` low for good
=========================================  ===================================

Deadlock is checked by the two liveness properties, which are stronger
than Rumur's check for a stuck state. The environment can always act, so
no state of this model is ever stuck.

2.3 Decisions
-------------

The following points were not fixed by the Sacele-TMU specification and
had to be decided for the model.

- A RETIRE command completes when its retire request leaves T2. Any header
  accepted after that is dispatched behind it, so this is enough for the
  first outcome of the port interface, section 5.3.
- A descriptor write completes only when the slice has applied it, which
  the model takes as an acknowledgement on the side bus for DESC_WR_HI.
  Completing it when the operation enters the service channel fails
  (section 4.1).
- A completion, its done flag and its decrement are one step, as C2 sets
  the flag in the cycle that the decrement enters the service channel.
- The head retires one or two positions in a step and never passes the
  position of the oldest marker. Two markers may hold the same position.
- A marker takes the tail as it stands when the merge takes it, before or
  after another slice's result of the same cycle. Both orders are legal.
- Software writes a descriptor again only when no RETIRE of it is waiting
  for its event.
- A count can exceed the tracker depth by the service queue depth, because
  a position is freed when its decrement enters the queue, not when the
  slice applies it. The 16-bit count holds this with room to spare.

2.4 Left out
------------

The model leaves out the 12-bit position wrap and the generation bit,
parity and handles that name the wrong descriptor, FORCE_COMPLETE,
UNDERFLOW events, both resets, table and count reads, TRACKER_READ,
failures other than INVALID, the credit return delay (credits return at
once), T0 and T1 (a header is accepted when it leaves T2) and the
round-robin order of the merge, which the model leaves free. The position
wrap and parity are covered by the reference model and the testbench.

2.5 Result
----------

With the sizes of section 2.1 the model explores 5,541,604 states with no
error and proves both liveness properties. The run times are in section 7.

3 Count pipeline model
======================

3.1 Scope
---------

``count_pipe.m`` fires one rule for each rising edge of ``core_clk``. It
holds the S4 to S7 registers, the regfile's registered read data, two regfile
words of two lanes each, and an abstract count for each
descriptor. Descriptors 0 and 1 share word 0 (lanes 0 and 1) and
descriptor 2 is in word 1. An operation enters S4 at each edge, as S1 to
S3 only delay the order that the S0 slot choice gave. A lookup-slot
operation (an OK lookup, which increments, or a failed one, which holds)
enters at most every second edge, and a service operation (a decrement, or
a read as a probe or COUNT_READ makes it) may enter at any other edge.

The regfile timing is modelled as the Sacele-TMU specification, section
3.3, states it.

==================  ==========================================================
Event               Timing
==================  ==========================================================
read address        from the S4 register, registered at the S4/S5 edge
read data           during S5
write               from the S6 register, with the lane mask, at the S6/S7 edge
read and write      at one edge, the read returns the old word
bypass compares     made in S4 against S5 and S6, registered
select in S5        S6 register, else S7 copy, else regfile lane
==================  ==========================================================

Only operations that write a count (increment and decrement) take part in
the compares and are copied to S7. A failed lookup and a read write
nothing. Counts are checked up to 3.

3.2 Checks and result
---------------------

The value selected in S5 must equal the abstract count of the descriptor,
for every increment, decrement and read. The regfile lane of a descriptor
with no write in S6 must equal its abstract count, and the unused lane is
never written. The model explores 367,706 states with no error.

3.3 Left out
------------

The reset sweep, which writes every word while nothing else runs, service
operations that do not touch a count (they enter as empty cycles), the
underflow counter and the lookup status logic of S4 are left out.

4 Counterexamples
=================

4.1 RETIRE passes a descriptor write
------------------------------------

With the register unit completing DESC_WRITE when its DESC_WR_HI enters
the service channel, the retirement model fails in seven steps on "header
after a completed RETIRE saw the descriptor valid".

1. Software writes descriptor *d* of slice *s* valid. DESC_WR_HI waits in
   the service queue of *s*, and the command completes.
2. Software writes RETIRE of *d*. The retire request takes a lookup credit
   and leaves T2, and the command completes.
3. A header of *d* is accepted and dispatched behind the retire request.
4. The slice starts the retire request, which clears the valid bit at S3.
5. The slice starts DESC_WR_HI, which sets the valid bit again at S3.
6. The slice starts the header, which sees *d* valid and gets OK with a
   position after the marker.

The header breaks the first outcome of the port interface, section 5.3,
and *d* stays valid after its retirement event. The lookup and service
queues are separate, and the S0 slot choice does not order one against the
other, so nothing in the protocol prevents this. The fix in the model is a
side-bus acknowledgement for DESC_WR_HI, with the register unit completing
the command only on it. The RTL instead waits until the service credits
of the slice that were out when DESC_WR_HI was sent, and its own, have
returned. The service queue is in order, so DESC_WR_HI has then left S0,
and an operation that has left S0 reaches S3 ahead of any later
lookup-slot operation. The order is therefore the same as with the
acknowledgement. The wait is bounded by the service queue depth, because
it counts at most four credits, and the slice starts a waiting service
operation in every cycle in which it starts no lookup-slot operation,
which is at least every second cycle. Operations sent after the write are
not counted, because at full rate the decrements can keep a credit of the
slice out for as long as results flow. WAY_WRITE has the same hazard
against a header that software sends after it.

The testbench test for it keeps the service queue of slice *s* full with
back-to-back completions of that slice while headers of other keys of *s*
arrive every cycle, writes DESC_WRITE of *d* (valid) and RETIRE of *d*
back to back, and offers a header of *d* in the first cycle after the
RETIRE write completes. The header must get INVALID, the event must be
RETIRED, and every later header of *d* must get INVALID.

The register unit completes write commands by this rule (Sacele-TMU
specification, section 2.7), and this test is in ``+test=tables``. At the
present RTL's timing the test cannot show the hazard: with the wait
removed from the register unit as a trial, the bench still passed,
because at most four operations wait in the service queue and they leave
within about eight cycles, while a RETIRE write takes longer than that to
reach S3. The test therefore
guards the rule against later changes of timing, not today's design.

4.2 Count read during its own write
-----------------------------------

With the S7 bypass removed, the count model fails in six edges on "count
stage selected a stale count". The case is three operations on one
descriptor entering S4 at edges *n*, *n* + 1 and *n* + 3. The third reads
the regfile at the edge where the second one's write lands, so it gets the
old word and needs the S7 copy. The bypass is in the specification, so
this is a check that the model can see the hazard.

The testbench tests for it send an OK lookup and a completion of one
descriptor at spacings of one, two and three cycles, in both orders, also
with the other descriptor of the same regfile word in between, and then
check the count by COUNT_READ and by a RETIRED event.

5 Lookup queue sizing
=====================

The dispatch model in ``tmu_model.py`` is cycle based. One header is
offered every cycle with a uniformly random slice, and dispatch is in
order, so a header without a credit for its slice stops every header
behind it. A header dispatched in cycle *t* passes the slice bus
register, the T3 register and the slice's input register, and can start
in the slice from cycle *t* + 3. A slice starts at most one lookup every
two cycles, and a lookup that leaves the queue in cycle *t* returns a
credit that dispatch can use in cycle *t* + 3. A credit is therefore out
for at least six cycles. Each slice starts with *D* credits. The offered
load is 0.5 of each slice's rate.

The table below gives the stall cycles, in which the next header could
not be dispatched, for 1,000,000 headers (seed 7, ``make -C model
sizing``).

=====  ============  ==============  ================
D      Stall cycles  Stall fraction  Per 1000 headers
=====  ============  ==============  ================
4      20819         2.04e-02        20.819
5      2638          2.63e-03        2.638
6      273           2.73e-04        0.273
7      27            2.70e-05        0.027
8      5             5.00e-06        0.005
9      1             1.00e-06        0.001
10-16  0             0               0
=====  ============  ==============  ================

Seven entries is the smallest depth that loses well under one header in
a thousand. With a credit return one cycle later (*t* + 4) seven entries
lose 0.091 in a thousand and six lose 0.850. ``LOOKUP_QUEUE`` is 6, which
loses 0.273 headers in a thousand, so the design misses the random-key
target. Seven entries would meet it and still save one 201-bit entry in
each slice against the plan's 8.

6 Reference model and cases
===========================

``tmu_model.py`` implements the key hash, the tables, the status order,
the result fields, the handle with its parity, positions modulo 4096,
counts, completion acceptance, the head and tail with the marker stop,
and the RETIRED, BUSY and UNDERFLOW events with their sequence numbers,
all from the port interface. It works at transaction level. Results come
in the order of ``lookup()`` calls, which is one legal result order, and
events are emitted as soon as they are due.

``gen_cases.py`` writes ``tests/cases/lookups.hex`` from a fixed seed. The
first line names the generator in a comment, which ``$readmemh`` skips.
Each record is one 384-bit word, and the records are these.

=====  =========================================================================
Type   Fields
=====  =========================================================================
0x00   end of the records
0x01   way entry: [329:328] slice, [322:320] way, [319:312] bucket, [63:0] entry
0x02   descriptor: [329:328] slice, [319:312] index, [127:0] descriptor
0x03   header: [191:0] header, [255:192] address, [259:256] status, [263:260]
       attr
=====  =========================================================================

All table records come before the headers. Each entry is in the slice and
bucket of its key, and the expected values come from the reference model.
The 642 records hold 468 headers covering every status code, each status
together with every later failing test, every kind code, entries with the
valid bit clear and keys one bit away from a loaded key, window edges
(offset plus length equal to the length, one over, a zero window, a full
32-bit window, sums that overflow 64 bits), addresses that wrap past 2^64,
hits in each of the four ways, one key in two ways (the lower way wins),
every attr value, and 300 random headers.

7 Runs
======

The runs were made on 4 threads. The verifier's time includes the
liveness proof, and the retirement model peaks at 290 MB.

================  ==========  ==========  =======  ===========================
Model             States      Rules       Time     Result
================  ==========  ==========  =======  ===========================
retire.m          5,541,604   32,268,753  116 s    no error, liveness proved
count_pipe.m      367,706     3,929,128   5 s      no error
retire, no ack    2,782       7,614       < 1 s    counterexample, 7 steps
count, no S7      2,196       3,089       < 1 s    counterexample, 6 edges
================  ==========  ==========  =======  ===========================

8 Directed retirement and reset cases
=====================================

8.1 Reference model
-------------------

``tmu_model.py`` takes a call of ``retire()`` as the retire request
reaching the merge, so a caller gives retire requests in merge order,
which for two slices can differ from the order of the RETIRE writes. With
all four marker places taken, ``retire()`` returns false and changes
nothing, which stands for the ERROR response of the port interface,
section 5.3. ``make -C model check`` runs two directed cases on the model.

========================  ===================================================
Check                     Case
========================  ===================================================
``check_retire_order``    RETIRE B of slice 1 reaches the merge before
                          RETIRE A of slice 0, which waits behind three OK
                          results. B's event leaves at once with the old
                          tail, A's after the three completions, with a
                          position three above B's.
``check_retire_refused``  a lost completion stops the head, four RETIREs
                          take every marker place, the fifth is refused and
                          its descriptor stays valid. FORCE_COMPLETE of the
                          lost position releases the four events, and the
                          fifth written again is taken.
========================  ===================================================

8.2 Testbench runs
------------------

The testbench tests for the same cases are these. The top-level tests
run chained in one run (``+test=retire_refused,retire_waiting,...``),
because the bench is limited to twelve runs, and each one also runs
alone by its name.

==================  =========================================================
Test                Check
==================  =========================================================
``retire_refused``  With the head stopped at a lost completion and four
                    RETIREs waiting, a fifth gets ERROR within eight wait
                    states of a plain core register read and leaves its
                    descriptor valid. FORCE_COMPLETE passes the port, the
                    four events arrive, and the fifth written again is
                    taken.
``retire_waiting``  ``res_ready`` is low until header input stops, and a
                    RETIRE of slice 0 waits for its lookup queue. Forty
                    completions of slice 0 are offered one a cycle and
                    ``cpl_ready`` may fall for at most four cycles at a
                    time. An earlier RETIRE's event reads the decremented
                    count. A fabric reset then aborts a waiting RETIRE,
                    which the core completes, and the first read after the
                    reset gets its own data.
``retire_order``    RETIRE A of slice 0 waits behind ten failed and three OK
                    results with ``res_ready`` low, and RETIRE B of slice 1
                    follows. B's event must leave while ``res_ready`` is
                    still low, and A's only after the three completions,
                    at a position three above B's.
``fabric_release``  CONTROL.ENABLE, DATA1, STATUS write-1-to-clear and an ID
                    read, each with its address phase in the first or second
                    cycle after ``fabric_rst_n`` rises. Each must end OKAY
                    and take effect. In the first cycle it must also wait
                    until the domain has left reset. Pipelined reads, each
                    address phase in the data phase before, follow.
``reset_edges``     ``core_rst_n`` falls between edges three times, with
                    ``hdr_ready``, ``cpl_ready``, ``res_valid`` and
                    ``evt_valid`` high and a completion offered, and
                    ``fabric_rst_n`` falls during a waited access and an
                    ERROR response. Outputs sampled just after the port
                    falls must equal their values before it. The scan reset
                    bypass is checked last.
``bypass``          Slice bench. Two count operations of one descriptor
                    start 1 to 4 cycles apart for every pair of OK lookup,
                    decrement, probe and COUNT_READ, alone and with an
                    operation on the other lane between them. Every count is
                    read back, and each of the 63 possible pairs and gaps
                    must be reached.
==================  =========================================================

Two checks run in every top-level run. A stream handshake output that
changes other than at a ``core_clk`` edge fails the run, and so do
``ahb_hreadyout`` and ``ahb_hresp`` against ``fabric_clk``. A RETIRE that
gets ERROR while fewer than four other RETIREs wait for their events also
fails it. The register driver otherwise writes a refused RETIRE again
once an event has arrived.
