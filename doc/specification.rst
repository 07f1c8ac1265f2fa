..
   ===========================================================================
   specification.rst
   Function, pipeline, clocking, floorplan and budgets
   ===========================================================================

===========================
Sacele-TMU specification
===========================

1 Design
========

Sacele-TMU is the protection-key tag-matching unit of the NIC's 800 Gb/s
fabric port. It runs at 1.04 GHz (960 ps), which is the port rate divided
by the smallest one-sided put of 768 bits, so it accepts one header every
cycle. The block is closed on ASAP7 at end of life: slow corner, 0.63 V,
100 C, with the long-life derates of section 8.

The ports, formats, registers and ordering rules are given in the
Sacele-TMU port interface. This document gives the structure behind them.

The design has two levels. ``tmu_slice`` holds one quarter of the
matching tables, the descriptors and the outstanding counts, and is
hardened once and placed four times. ``sacele_tmu`` holds the header
input, the hash and dispatch, the result merge, the retirement
serializer with its tracker and event queue, the register port and the
clock and reset logic.

2 Top pipeline
==============

2.1 Header path
---------------

The header path has three stages ahead of the slices.

=====  ======================================================================
Stage  Work
=====  ======================================================================
T0     two-entry skid buffer at the west edge; ``hdr_ready`` is its
       registered not-full flag, gated by the synchronized reset
T1     key hash; slice and bucket registered with the header
T2     tracker reservation and slice credit; the header drives the slice
       bus from a register
T3     the bus registered again between the two slices of its strip
=====  ======================================================================

Dispatch is in order. A header leaves T2 when its slice has a lookup
credit and the tracker has a free reservation. Each slice starts with
``LOOKUP_QUEUE`` (6) lookup credits. A header that takes a credit in
cycle *t* passes the slice bus register, the T3 register and the slice's
input register, and can start in S0 in cycle *t* + 3. The slice's credit
output and its register at T2 return the credit for use in cycle *t* + 6.
With uniformly random keys, the dispatch model of the Sacele-TMU models,
section 5, gives 0.273 headers lost in a thousand for six credits on this
loop and 0.027 for seven. Six credits therefore miss the target of well
under one header in a thousand. T2 drives two lookup buses, north for
slices 0 and 2 and south for slices 1 and 3. A retire request from the
register unit, holding a lookup credit for its slice, leaves T2 in a cycle
when no header leaves or the header goes to the other bus, so both leave
together and the retire costs no header slot. After it has waited 8
cycles it takes the slot ahead of a header on its own bus. It needs no
tracker reservation.

2.2 Result merge
----------------

Each slice output is registered beside the slice pins and crosses the
strip to a three-entry queue beside the merge. The pin side holds credits
for that queue, so ``out_ready`` is a register beside the pins. Status
bit 3, which no code sets, is not stored, and result bit 95 is driven 0. A round-robin arbiter takes one result a cycle from
the four buffers into the merge register. An OK result writes its record
into the tracker at the tail position, puts that position in its handle
and advances the tail. A failed result returns its reservation. In the
same cycle a marker (a retire request from another buffer) can enter the
marker queue with the current tail. The merge register feeds the
``res_data`` output register, which ``res_ready`` stalls.

2.3 Serializer
--------------

The serializer holds 2048 done flags in registers, the head position and
the marker queue (4 entries, each reserved by the register unit when it
sends the retire request). Each cycle the head retires the next one or
two positions whose done flags are set and clears them, but stops at the
position of the oldest marker. When the head equals that position it
sends a probe for the marker's descriptor down the slice's service
channel, waits for the probe's reply and writes a RETIRED or BUSY event.
A full event queue stops it.

2.4 Completion path
-------------------

The completion path has three stages.

=====  ======================================================================
Stage  Work
=====  ======================================================================
C0     two-entry skid buffer; ``cpl_ready`` is its registered not-full flag
C1     parity, the outstanding test against head and tail, and the done
       flag read of the index
C2     done flag set and decrement issued on the slice's service channel
       in the same cycle; a rejected completion is counted
=====  ======================================================================

Completions cross from the skid buffer at the west edge to a four-entry
queue beside the done flags, under credits, ahead of C1. C2 waits for a
service credit of its slice. A done flag is set only in the
cycle that the decrement enters the slice's service channel. A probe that
the serializer sends later is therefore behind every decrement for a
position below the marker. A completion in C1 whose position is also in
C2 reads the flag as C2 will leave it.

2.5 Service channel
-------------------

Each slice has one in-order service channel, fed by a per-slice arbiter
from the completion path, the serializer (probes), and the register unit.
Each channel is registered at its arbiter and again beside the slice
pins. The arbiter passes at most one operation a cycle to a slice, and
only with a service credit. It serves its three sources in fixed priority: probes,
then register operations, then decrements. A probe therefore waits for
no other source, and decrements, which arrive at most one a cycle for all
slices, take every cycle that the rare probes and register operations
leave. The slice starts with ``SERVICE_QUEUE`` (4) service
credits.

2.6 Event queue
---------------

Events are written to two 256x32 macros (low and high words) and read
into a two-entry output buffer that drives ``evt_data``. Each macro takes
one access a cycle, so a cycle either pushes or pops. A pop has priority
when the output buffer has room; a push then waits one cycle. UNDERFLOW
events take a free cycle when no marker event waits.

2.7 Register unit
-----------------

The register unit in the ``core_clk`` domain holds CONTROL, COMMAND,
DATA0 to DATA3 and the counters. It runs one command at a time, turning it
into service operations or a retire request. Every request to another
unit leaves as a one-cycle pulse from a register, and the far unit holds
it until it can serve it. Slice replies are sorted beside the slice pins
and the register unit registers the OR of the four.

==============  =============================================================
Command         Work
==============  =============================================================
WAY_WRITE       one WAY_WRITE operation
WAY_READ        one WAY_READ operation; the reply fills DATA1:DATA0
DESC_WRITE      DESC_WR_LO with DATA1:DATA0, then DESC_WR_HI with DATA3:DATA2
DESC_READ       DESC_RD_LO and DESC_RD_HI; the replies fill DATA3:DATA0
COUNT_READ      one COUNT_READ operation
RETIRE          a free marker slot reserved and the retire request sent to
                T2 together; the command completes once the request has
                left T2. With all four slots taken the write is answered
                with ERROR at once, and COMMAND keeps its old value
FORCE_COMPLETE  the handle enters the completion path ahead of C0's output
TRACKER_READ    a tracker read in a merge cycle with no result, or after
                16 cycles of waiting
==============  =============================================================

A write command (WAY_WRITE, DESC_WRITE) completes once its last service
operation has left the slice's service queue. The queue is in order, so
the arbiter counts the service credits that were out when the operation
was sent, adds the operation's own, and ends the wait when that many have
returned. Later operations are not waited for, and at most four (the
service queue depth) are counted. An operation that has left the queue
reaches its memory before any later lookup-slot operation of that slice
can, and a RETIRE or a header that follows the command therefore sees the
write.

2.8 Latency
-----------

A header accepted at edge *n* passes T0 to T3, the slice's input register
and S0 to S7, the register at the slice's output pins, the merge queue,
the merge register and the result register, and its result is valid from
edge *n* + 15 with every queue empty. The specification's limit is 18.

3 Slice
=======

3.1 Boundary
------------

Every slice port is driven by a register on both sides of the boundary.
The top gives each slice its slice number only through which bus it
drives. The signals are these.

==============  =====  ===  =================================================
Signal          Width  Dir  Function
==============  =====  ===  =================================================
core_clk        1      in   core clock
rst_n           1      in   synchronized core reset, synchronous use
scan_en         1      in   scan shift enable
scan_in         4      in   scan chain inputs
scan_out        4      out  scan chain outputs
lk_valid        1      in   lookup bus valid
lk_data         201    in   lookup bus, ``LK_*`` fields of tmu_pkg
lk_credit       1      out  one lookup queue entry freed
svc_valid       1      in   service operation valid
svc_data        79     in   service operation, ``SVC_*`` fields
svc_credit      1      out  one service queue entry freed
out_valid       1      out  result or marker valid
out_data        114    out  result or marker, ``OUT_*`` fields
out_ready       1      in   the top's receive buffer can take one
rsp_valid       1      out  side bus reply valid; never waits
rsp_data        65     out  reply, ``RSP_*`` fields
sweep_done      1      out  reset sweep has ended
err_count       8      out  decrements that found zero, wrapping
err_desc        8      out  descriptor of the most recent such decrement
==============  =====  ===  =================================================

A lookup-bus or service-bus word is taken on every cycle that its valid
is high; the top sends one only while it holds a credit. The credit
output pulses for one cycle each time an entry leaves the queue. The
slice presents ``out_valid`` and ``out_data`` from registers, and an
entry leaves on a cycle where ``out_valid`` and ``out_ready`` are both
high. ``out_ready`` is the one boundary signal used inside the slice
without a second register (the input registers' clock-gate enables
aside): it comes from a register in the top, which
raises it only while its receive buffer can take a word in the next
cycle whatever the current cycle brings.

3.2 Pipeline
------------

The register named after a stage holds that stage's operation during the
stage, and is loaded at the edge that starts it. A macro whose address
comes from the Sk register returns its data during stage k+1.

A slice starts at most one lookup-slot operation (a lookup or a retire
request) every two cycles. In the cycle after one, and in any cycle with
none, it may start one service operation. Every memory is used at a
fixed stage, so no memory sees two accesses in a cycle and nothing inside
the pipeline stalls.

=====  ======================================================================
Stage  Work
=====  ======================================================================
S0     lookup queue (6) and service queue (4); slot choice
S1     way macro address and enable from the S1 register; offset + length
S2     four way reads, key compare, hit way; descriptor index registered
S3     descriptor macro address from the S3 register; valid bit read from
       the valid registers; a retire request clears the valid bit
S4     rights, key and bounds on the macro's output; base + offset, low
       half; count index compared with S5 and S6
S5     count regfile read data; select of regfile, S6 or S7 value;
       increment or decrement; high half of the address
S6     count write from the S6 register; result formed
S7     output FIFO (8)
=====  ======================================================================

A lookup-slot operation starts only if the output FIFO has room for it
together with every operation already in S1 to S6.

3.3 Count stage
---------------

Counts are 16 bits, four to a 64-bit regfile word (a count stays below
2048 plus the service queue depth, because a position is freed before
its decrement reaches the slice), lane = descriptor bits
1:0, word = descriptor bits 7:2. The regfile read address comes from the
S4 register and the write from the S6 register, with the lane's mask. A
read and a write of one word at the same edge return the old word.
The value used in S5 is the S6 register's if it holds the same
descriptor, else the S7 copy's if it holds the same descriptor, else the
regfile lane. The two 8-bit compares are made in S4 and registered, and a compare
only counts when the operation in S5 or S6 writes a count (an OK lookup
or a decrement). An
OK lookup adds one. A decrement subtracts one, or leaves zero and counts
an underflow. A probe and a COUNT_READ return the value.

3.4 Service operations
----------------------

==============  =============================================================
Operation       Stage and effect
==============  =============================================================
DECREMENT       S5, count minus one
PROBE           S5, count returned with ``RSP_PROBE_BIT`` set
WAY_WRITE       S1, way entry written
WAY_READ        S1, entry returned from S2
DESC_WR_LO      S3, low half held in the slice
DESC_WR_HI      S3, descriptor written with the held low half; valid
                register set from bit 1
DESC_RD_LO/HI   S3, half returned from S4; bit 1 from the valid register
COUNT_READ      S5, count returned
==============  =============================================================

Every reply leaves on the side bus from a register, in the operation's
order.

3.5 Reset sweep
---------------

After ``rst_n`` rises, the slice writes 256 buckets of every way, 256
descriptors and 64 count words to zero, one of each a cycle, clears the
valid registers, and then raises ``sweep_done``, 263 cycles after
``rst_n`` rises. It returns no credit
and starts nothing before that.

4 Memories
==========

The block has 27 macros, each behind a wrapper module.

==================  ===================  =====  ==============================
Memory              Macro                Count  Wrapper
==================  ===================  =====  ==============================
matching table way  fakeram_256x64       16     tmu_way_ram
descriptor store    fakeram_256x128      4      tmu_desc_ram
outstanding counts  fakeregfile_64x64    4      tmu_count_rf
tracker             fakeram7_2048x39     1      tmu_tracker_ram
event queue words   fakeram7_256x32      2      tmu_event_ram
==================  ===================  =====  ==============================

Every macro input is driven from a register. The single-port macros read
in the cycle after their enable and address are registered.

The way count ``WAYS`` (3 to 5, planned 4) sets the ways per bucket and
the way macros per slice. A way adds one 702 um2 macro and about 200
cells, so it is chosen counting cells and macro area together against
the planned size, and a miss in cell count corrects the planned size
rather than the design. The
fakeram models in the kit OR write data into the old word; the wrappers
are written for a plain overwrite, which is what the macro does.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are these.

==========  ==========  =========  ===========================================
Clock       func        shift      Sinks
==========  ==========  =========  ===========================================
core_clk    0.96 ns     10 ns      slices, top datapath, macros
fabric_clk  2.5 ns      10 ns      AHB slave and its side of the crossing
==========  ==========  =========  ===========================================

The clocks are asynchronous. The register crossing is a four-phase
request and acknowledge handshake. Each direction's level passes a
two-register synchronizer, and the data it qualifies is held stable from
before the level changes until the other side has answered.

5.2 Resets
----------

Both edges of each reset pass a two-register synchronizer of its domain,
followed by a distribution register for each region of the die, all
loaded from the second synchronizer register on the same edge: eight in
the core domain (the west strip, each slice, the result merge, the
completion checks with the service arbiters, and the serializer with the
event queue and register unit) and one in the fabric domain. No reset net
therefore spans the die within a cycle. None of these registers has a
clear, so the domain enters and leaves reset on a clock edge, three or
four edges after the port changes. Every other register uses the synchronized reset
synchronously, because no ASAP7 scan register has an asynchronous clear.
``test_mode`` bypasses both synchronizers.

``hdr_ready``, ``cpl_ready``, ``res_valid`` and ``evt_valid`` are gated
with port copies of the distribution register, one for each output and
each fed from the second synchronizer register, so they fall at exactly
the edge at which the core enters reset, one edge before the registers
behind them clear. A copy drives only its output's gate and can be placed
beside the port, so the domain's reset net (thousands of loads) stays
out of the output budgets. The copies carry a keep attribute, because
synthesis would merge equal registers. With ``test_mode`` low, no output
follows a reset port through logic without a register. The AHB slave's
outputs use a copy of the fabric domain's distribution register in the
same way.

``fabric_rst_n`` is the AHB-Lite reset and rises on a ``fabric_clk``
edge, and it is timed as a register port input. Besides its synchronizer
it feeds the AHB slave as a synchronous input. While it is low it clears
the address-phase valid flag, and it blocks the STATUS write-1-to-clear
and the start of a core-register access (the start request to the
crossing and the slave's move from its start state to its wait state).
The synchronized reset follows the fall by three or four fabric edges,
and no bus input sampled after the fall takes effect in that time.
While the fabric domain is in reset, ``ahb_hreadyout`` is the inverse of
that flag and ``ahb_hresp`` is OKAY. HREADYOUT is therefore high in
reset, and a transfer whose address phase follows the release holds it
low until the synchronized reset has released. The slave then serves the
transfer like any other, ID and STATUS included.

5.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
10 ns and ``scan_en`` is high. Every functional register is a scan
register. Chains never mix domains. Clock gates are ICG cells behind
``tmu_clock_gate``, one for each pipeline stage group and register bank,
with SE on ``scan_en``. A gate's enable is also high while the
synchronized reset is asserted, so every register behind it that has a
reset value takes it. ``test_mode`` is high in shift and capture.

6 Floorplan
===========

Aspect ratios here are height to width.

6.1 Slice
---------

The slice estimate is about 2,800 um2 of cells and 4,448 um2 of macros.
At 56% utilization the core is about 13,000 um2, near 81 um by 162 um
(2:1). Measured on the placed and routed slice (runs S7 and R10), the
tree and its slew and hold repair add 2.7 points of utilization to
placement, so the outline proposed for freeze is 86.130 um by 172.260 um
(2:1; core 83.970 um by 170.100 um), which measured 54.7% at placement
and 57.4% routed (runs R11 and R13), both within 1.5 points of 56%. The four way macros stand in two columns whose pin edges face a
shared channel in the south half, the descriptor macro stands on the east
edge with pins facing west, and the count regfile sits beside the count
logic. Inputs and outputs are on the north edge, with the clock pin at
its east end. Signals use M1 to M6, clock trunks M5 and M6.

6.2 Top
-------

The four slices form a 2x2 array at the centre, with channels of at most
10 um: slice 0 north-west (R0), slice 1 south-west (MX), slice 2
north-east (MY), slice 3 south-east (R180). Every slice's pin edge then
faces the die's north or south strip. The west strip holds the input
registers, hash and dispatch. The east strip holds the merge, the tracker
(standing, pins west), the done flags and serializer, the event queue and
the output registers. The AHB slave and crossing sit at the south edge.
Headers and completions enter on the west edge, results and events leave
on the east edge and the register port, ``fabric_clk`` and
``fabric_rst_n`` are on the south edge. ``core_clk`` enters at the middle
of the north edge, beside ``core_rst_n`` and the scan ports. The outline
follows from the measured slice: two slice heights, the 10 um channel,
two 20 um strips and the core margins, on whole rows, give the height,
and the 1.3:1 aspect the width. For the proposed slice it is 305.316 um
by 396.900 um. Signals use M1 to M7, clock trunks M6 and M7, and power M8 and M9.

6.3 Top clock distribution
--------------------------

``core_clk`` is distributed by a planned trunk whose buffers are placed by
script at positions taken from the slice array. The north hub stands at
the north mouth of the vertical channel, 16 um from the pin, and is
driven from the port. It drives a buffer at the channel crossing, which
drives the hubs of the south, west and east strips. Trunk wires run on
M7 down the vertical channel and on M6 along the horizontal channel and
the north and south strips, with a repeater at least every 100 um. Every
trunk net carries a non-default rule of twice the minimum spacing on M6
and M7, which leaves a free track on either side. The rule keeps the
minimum width, because M6 and M7 allow no width between 0.032 um and
0.160 um. In the east strip, where the result and event buses run on M7,
the trunk keeps its M7 tracks and the buses take the others or move to
M5 there.

Registers are grouped in leaf clusters of at most 14 within 25 um, each
behind a leaf buffer. Leaf buffers and clock gates are grouped again
into taps of at most 12 loads within 60 um, with a tap buffer at the
centre of each. A hub feeds the taps of its strip that lie within 150 um
of each other directly, and wider sets through a buffer for each 150 um
band. A clock gate that stands more than 20 um from the middle of its
registers is moved there, and below it a root buffer drives leaf
clusters of its registers in the same way. The tree builder is not
used.

Each macro has a clock buffer of its own beside its clock pin. The
slices' buffers are fed from the north hub, those of slices 1 and 3
through repeaters of their own down the channel, and the buffers of the
tracker and event memories from the east hub. ``fabric_clk`` has its own
port buffer at the south edge and one tap below it.

The top's registers are balanced to the slices' registers, which are
counted at the slice pin plus the slice's internal latency from its
timing view (the maximum clock tree path of the pin: 236 ps at the slow
corner and 168 ps at the fast corner, rise and fall averaged). The
slice pins are therefore fed early, and delay is added in front of the
top's early subtrees. That delay is built from the same SLVT buffers as
the slice's own tree, not from delay cells. The latency of a slice's
tree falls to 0.71 of its slow-corner value at the fast corner and that
of the LVT delay cells to 0.62, so a branch balanced with delay cells
drifts away from the slices at the fast corner, and the slice boundary
paths lose hold there. Clocking each slice's interface
registers from that slice's own buffer is the second way to the same
end.

The targets of the distribution are these.

=================================  ==========================================
Figure                             Target
=================================  ==========================================
skew, each domain                  100 ps, over the top's registers and over
                                   both levels' registers
insertion delay, slow corner       590 ps, with room left for the ECO stage
clock net slew                     40 ps at every corner
trunk wire below M6                zero in the top's trunk report
=================================  ==========================================

7 Power grid
============

Rails are on M1 and M2. Slices have M5 and M6 straps, and the top an M8
and M9 mesh over the die that joins the slices' M6 straps. The static
drop limit of 3% is shared: 0.5% in a slice and 2.5% at the top. Macro
power for the analysis is 3 mW per 256x64 and 64x64, 5 mW per 256x128,
6 mW per 2048x39 and 2 mW per 256x32.

8 Timing budgets
================

8.1 Constraints
---------------

The constraints are these.

========================  ===================================================
Item                      Value
========================  ===================================================
core_clk                  960 ps
fabric_clk                2.5 ns, asynchronous
shift                     10 ns on both clocks
uncertainty               30 ps setup, 10 ps hold
hdr input                 380 ps
cpl input                 430 ps
res output                520 ps
evt output                430 ps
ahb, both ways            1.25 ns
maximum transition        40 ps clock nets, 90 ps data nets, every corner
clock skew                100 ps per domain
insertion delay           590 ps at most
========================  ===================================================

The sign-off derate is 5% early and late on cells and nets, and 10% on
the typical-only macros. The long-life set-up adds 6% late on cell
delays at the slow corner and -4% early on clock cells at the fast
corner. It takes the tighter of the added and the multiplied reading:
1.113 late on cells at the slow corner (1.166 on macros), and 0.91 early
on clock cells at the fast corner.

8.2 Budgets
-----------

The insertion budget of 590 ps is judged at the slow corner with the
derate, which leaves 530 ps underated: 235 ps inside a slice and 295 ps
from ``core_clk`` to the slice pins. A path across the slice boundary
gives the top 60% of the period and the slice 40%.

The count stage has 930 ps after uncertainty, less the regfile's derated
clock-to-output of 254 ps and the register setup, so about 600 ps remain
for the select and the 16-bit incrementer. The way compare has the same
less the descriptor macro's derated setup of 58 ps.

8.3 Size
--------

The plan estimated 24,000 cells a slice and 14,000 of the top's own. The
slice synthesizes to about 21,800 logic cells with WAYS = 4 (run S5 of the
run table), and no way count from 3 to 5 reaches 24,000, so WAYS stays 4.
The top's own logic synthesizes to about 31,500 cells once every wire
across the die has a register at each end (runs T3 to T8), and the
planned size of the top is corrected to that figure. Nothing was added or
removed to reach a size.

8.4 Wire budget
---------------

A top path between two registers crosses up to about 470 um of the die
in one cycle. Its wire, repeaters included, has the period less the
launch register's clock-to-output, the capture register's setup, the
setup uncertainty and the clock skew target, all at the slow corner with
the long-life derates. The budget is this.

=============================================  ======
Item                                           ps
=============================================  ======
core_clk period                                960
Clock-to-output, SDFHx1 into one repeater      -71
Setup, SDFHx1                                  -32
Setup uncertainty                              -30
Clock skew target                              -100
Wire, slow corner with the long-life derates   727
=============================================  ======

The 727 ps are derated delay (1.113 on cells, 1.05 on nets), about
655 ps underated. A path whose launch or capture costs more than these
figures has that much less wire. On the routed top of run T41, a wire
repeated by a buffer of drive 6 or more every 40 to 100 um and routed on
M5 to M7 costs 0.75 ps/um at the slow corner with the derates, so the
budget is about 970 um of such wire. The repeater stages as the flow
built them average 1.06 ps/um, about 680 um. ``make wire-budget`` holds
every die-crossing bus of a routed top to the budget.
