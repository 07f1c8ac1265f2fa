..
   ===========================================================================
   interface.rst
   Ports, fields, registers and ordering at the boundary
   ===========================================================================

==========================
Sacele-TMU port interface
==========================

1 Overview
==========

Sacele-TMU checks the protection key of every one-sided get and put that
the NIC's fabric port receives. Each header carries a 36-bit key, which
names one entry of a 4-way matching table. The entry names a descriptor,
and the descriptor grants the rights, the protection key and the window
(base and length) that the request must fit. A request that passes leaves
as a result with the host address and a completion handle. The operation
then counts as outstanding on its descriptor until the DMA engine returns
the handle as a completion. Software retires a descriptor through the
register port and receives a retirement event once every operation issued
on it has completed.

Every stream is valid/ready on ``core_clk``. A transfer takes place on a
rising edge of ``core_clk`` at which both valid and ready are high. A
source holds valid and data until the transfer. The register port is
AHB-Lite on ``fabric_clk``, which is asynchronous to ``core_clk``.

2 Ports
=======

The block has the following ports. Widths are in bits.

================  =====  ===  ==========  ===================================
Port              Width  Dir  Clock       Function
================  =====  ===  ==========  ===================================
core_clk          1      in               core clock, 960 ps
core_rst_n        1      in   async       core reset, active low
fabric_clk        1      in               register port clock, 2.5 ns
fabric_rst_n      1      in   fabric_clk  register port reset, active low
                                          (falls at any time, rises on a
                                          ``fabric_clk`` edge within the
                                          register port's 1.25 ns)
hdr_valid         1      in   core_clk    header valid
hdr_ready         1      out  core_clk    header ready
hdr_data          192    in   core_clk    header, section 3.1
cpl_valid         1      in   core_clk    completion valid
cpl_ready         1      out  core_clk    completion ready
cpl_data          24     in   core_clk    completion handle, section 3.4
res_valid         1      out  core_clk    result valid
res_ready         1      in   core_clk    result ready
res_data          128    out  core_clk    result, section 3.3
evt_valid         1      out  core_clk    event valid
evt_ready         1      in   core_clk    event ready
evt_data          64     out  core_clk    event, section 3.5
ahb_hsel          1      in   fabric_clk  slave select
ahb_haddr         6      in   fabric_clk  byte address
ahb_htrans        2      in   fabric_clk  transfer type
ahb_hwrite        1      in   fabric_clk  write
ahb_hsize         3      in   fabric_clk  transfer size
ahb_hwdata        32     in   fabric_clk  write data
ahb_hready        1      in   fabric_clk  bus ready
ahb_hreadyout     1      out  fabric_clk  slave ready
ahb_hrdata        32     out  fabric_clk  read data
ahb_hresp         1      out  fabric_clk  response, 1 for ERROR
scan_en           1      in               scan shift enable
test_mode         1      in               reset bypass for scan
scan_in           20     in               scan chain inputs
scan_out          20     out              scan chain outputs
================  =====  ===  ==========  ===================================

In functional mode ``scan_en`` and ``test_mode`` are held low. Scan chains
0 to 15 run through the slices (slice *s*, chain *c* is chain 4\ *s*\ +\ *c*),
chains 16 to 18 through the top's ``core_clk`` registers and chain 19
through its ``fabric_clk`` registers.

3 Data formats
==============

3.1 Header
----------

The header is 192 bits. Bit 191 is the most significant.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
191:160    tag         request tag, returned in the result
159:156    kind        1 get, 2 put; any other code is rejected
155:140    job         job identifier, key bits 35:20
139:136    vnet        virtual network, key bits 19:16
135:120    endpoint    endpoint, key bits 15:0
119:96     pkey        protection key of the request
95:32      offset      byte offset into the descriptor's window
31:0       length      byte length of the transfer
=========  ==========  ======================================================

The key is header bits 155:120. The block hashes it to ten bits, which
software must reproduce to load the tables::

    h[9:0] = key[9:0] ^ key[19:10] ^ key[29:20] ^ {4'b0000, key[35:30]}
    slice  = h[1:0]
    bucket = h[9:2]

3.2 Tables
----------

Each slice has a matching table of 256 buckets with four ways. A way entry
is 64 bits.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
63         valid       entry in use
62:44      reserved    written as zero, read as written
43:36      desc        descriptor index in the same slice
35:0       key         the 36-bit key
=========  ==========  ======================================================

A key hits a way when the entry is valid and its key equals the header's
key. If several ways hit, the lowest way is used. Software must not load
one key into two ways of a bucket.

Each slice has 256 descriptors of 128 bits.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
127:64     base        host base address
63:32      length      window length in bytes
31:8       pkey        protection key
7:4        attr        attribute bits, copied to the result
3          get         get allowed
2          put         put allowed
1          valid       descriptor in use
0          reserved    written as zero; reads return the written value
=========  ==========  ======================================================

3.3 Result
----------

A result is sent for every header, in the order described in section 5.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
127:96     tag         the header's tag
95:92      status      section 3.3.1
91:88      attr        the descriptor's attr bits; zero unless status is OK
87:64      handle      completion handle; zero unless status is OK
63:0       address     base + offset, modulo 2^64; zero unless status is OK
=========  ==========  ======================================================

3.3.1 Status
~~~~~~~~~~~~

The status is the first of the following tests that fails, in table order.

====  ========  =============================================================
Code  Name      Condition
====  ========  =============================================================
6     KIND      kind is neither 1 nor 2
1     MISS      no valid way entry of the bucket holds the key
2     INVALID   the descriptor's valid bit is clear
3     RIGHTS    a get without the get right, or a put without the put right
4     KEY       the header's pkey differs from the descriptor's
5     BOUNDS    offset + length, as a 65-bit sum, exceeds the window length
0     OK        all tests pass
====  ========  =============================================================

Only an OK result takes a tracker position and increments its
descriptor's outstanding count.

3.4 Completion handle
---------------------

The handle is 24 bits. The completion returns it unmodified.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
23         gen         generation of the tracker position
22:12      index       tracker index, 0 to 2047
11:10      slice       slice of the descriptor
9:2        desc        descriptor index
1          kind        0 get, 1 put
0          parity      makes the XOR of all 24 bits zero
=========  ==========  ======================================================

Bits 23:12 together form the 12-bit position. Positions are given out in
increasing order, modulo 4096, one to each OK result in result order.

3.5 Event
---------

An event is 64 bits.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
63:60      code        section 3.5.1
59:58      slice       slice of the descriptor
57:50      desc        descriptor index
49:38      position    the retire request's position (zero for UNDERFLOW)
37:32      reserved    zero
31:0       sequence    number of events sent before this one since core reset
=========  ==========  ======================================================

3.5.1 Event codes
~~~~~~~~~~~~~~~~~

The event codes are these.

====  =========  ============================================================
Code  Name       Meaning
====  =========  ============================================================
1     RETIRED    the descriptor was retired with an outstanding count of zero
2     BUSY       the descriptor was retired, but its count was not zero
3     UNDERFLOW  a decrement found a count of zero in that slice (section 5.2)
====  =========  ============================================================

4 Register port
===============

4.1 Protocol
------------

The port is an AHB-Lite slave with 32-bit registers at word addresses. An
access is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high. IDLE and BUSY transfers get a zero-wait OKAY response. An access
with ``ahb_hsize`` other than 2, an address that is not word-aligned, an
unmapped address, a core register while the core is not ready (section
6), or a RETIRE that finds no free marker place (section 5.3) gets a
two-cycle ERROR response. Writes to read-only registers are
ignored. ID and STATUS are in the ``fabric_clk`` domain and answer with no
wait state. Every other register is in the ``core_clk`` domain. An access
to one crosses by a handshake, and ``ahb_hreadyout`` stays low until it
completes.

4.2 Registers
-------------

The registers are these.

=======  ==========  ====  ==================================================
Address  Name        Type  Contents
=======  ==========  ====  ==================================================
0x00     ID          RO    0x544D5501
0x04     STATUS      mix   bit 0 CORE_RESET_SEEN (write 1 to clear);
                           bit 1 CORE_READY (RO)
0x08     CONTROL     RW    bit 0 ENABLE, bits 31:1 read as zero
0x0C     COMMAND     RW    section 4.3; reads return the last value written
0x10     DATA0       RW    command data bits 31:0
0x14     DATA1       RW    command data bits 63:32
0x18     DATA2       RW    command data bits 95:64
0x1C     DATA3       RW    command data bits 127:96
0x20     REJECTED    RO    completions rejected while enabled, wrapping
0x24     DROPPED     RO    completions dropped while disabled, wrapping
0x28     POSITION    RO    bits 11:0 head position, bits 27:16 tail position
0x2C     OCCUPANCY   RO    bits 11:0 tail minus head, modulo 4096
0x30     EVENTS      RO    events transferred at the event port since core
                           reset, wrapping
0x34     UNDERFLOW   RO    byte *s* is slice *s*'s count of decrements at zero
=======  ==========  ====  ==================================================

Every core register resets to zero on a core reset. While ENABLE is
clear, ``hdr_ready`` is low and completions are dropped (section 5.2).
CORE_READY is high while the core is out of reset and its sweep has ended.
CORE_RESET_SEEN reads 1 if CORE_READY has been low since the fabric
domain's reset ended or since software last cleared it, so the sweep
counts as reset. A fabric reset clears it, and after power-on it reads 1
unless the fabric domain leaves reset after the sweep has ended.

4.3 Commands
------------

A write to COMMAND starts a command. The write does not complete
(``ahb_hreadyout`` is low) until the command has taken effect, or for a
read until its data is in DATA0 to DATA3. COMMAND holds the following
fields.

=======  ==========  ========================================================
Bits     Field       Meaning
=======  ==========  ========================================================
3:0      op          the command below
6:4      way         way of a WAY_WRITE or WAY_READ
9:8      slice       slice of the table, descriptor or count
23:12    index       a position for TRACKER_READ, and for other commands
                     a bucket or descriptor in bits 19:12 with bits 23:20
                     ignored
=======  ==========  ========================================================

A write with an op code not listed here, or a way of 4 or more, gets an
ERROR response and does nothing.

==  ==============  =========================================================
Op  Name            Effect
==  ==============  =========================================================
1   WAY_WRITE       writes DATA1:DATA0 to the way entry
2   WAY_READ        reads the way entry into DATA1:DATA0
3   DESC_WRITE      writes DATA3:DATA0 to the descriptor
4   DESC_READ       reads the descriptor into DATA3:DATA0
5   COUNT_READ      reads the outstanding count into DATA0 bits 15:0
6   RETIRE          retires the descriptor (section 5.3)
7   FORCE_COMPLETE  handles DATA0 bits 23:0 as a completion; DATA0 becomes
                    1 if it was accepted and 0 if it was rejected
8   TRACKER_READ    reads the position's record into DATA1:DATA0
==  ==============  =========================================================

A read leaves the DATA bits that it does not name unchanged. A
TRACKER_READ returns the 39-bit record (request tag bits 27:0 in 38:11,
kind in 10, slice in 9:8, descriptor in 7:0) in DATA1 bits 6:0 and DATA0,
in DATA1 bit 9 whether the position lies between head and tail, and in
DATA1 bit 8 the position's done flag, which reads 0 for a position outside
that range. The record of a position that has never been written is
undefined.

Software loads a key by writing the descriptor first and the way entry
after it. It changes an entry only while no header with that key is
offered, or accepts either outcome (section 5.4).

5 Operation and ordering
========================

5.1 Results
-----------

Every accepted header gives exactly one result. Results of headers that
hash to the same slice leave in the order the headers were accepted.
Results of different slices may leave in either order. With every queue
empty and ``res_ready`` high, the result of a header accepted at edge *n*
is valid from edge *n* + 15, and the specification's limit is 18.

An OK result increments its descriptor's outstanding count and takes the
next position. Positions in the handles of OK results increase by one,
modulo 4096, in result order. At most 2048 positions are outstanding
(from head to tail). When all are taken, ``hdr_ready`` falls once the
input buffers are full.

5.2 Completions
---------------

A completion is accepted when ENABLE is set, its parity is even, its
position lies between head and tail, and the position's done flag is
clear. Bits 11:1 are not compared with the tracker. An accepted
completion sets the done flag and decrements the count of the slice and
descriptor named in its handle. Any other completion is rejected and
counted in REJECTED, or, while ENABLE is clear, dropped and counted in
DROPPED. ``cpl_ready`` never depends on ``res_ready`` or ``evt_ready``.

The head advances over done positions, up to two a cycle, and clears
their flags. A decrement that finds a count of zero leaves it at zero,
adds one to the slice's byte in UNDERFLOW, and gives one UNDERFLOW event
when the event queue has room. Its desc field is the slice's most recent
descriptor whose decrement found zero, when the event enters the event
queue, so two events can name one descriptor and leave another unnamed.
If more than 255 such events of one slice wait for room at once, the
byte wraps and 256 of them are lost.

5.3 Retirement
--------------

RETIRE on slice *s*, descriptor *d* clears the descriptor's valid bit in
the slice's lookup order and sends the retire request on to the result
merge. There it records the current tail as its position *p*. When the
head reaches *p*, every OK result before *p* has completed, and the
block reads the count of *d*. It sends RETIRED if the count is zero and
BUSY otherwise, with *p* in the event.

The outcomes seen at the ports are these.

- A header that hashes to *s* with a key that names *d* and is accepted
  after the RETIRE write completes gets INVALID.
- A header whose result left before the RETIRE write started saw the
  descriptor valid.
- For any other header of *d*, either outcome is allowed, but once one
  gets INVALID every later one of that slice does too.
- Every OK result of *d* has a position below *p*.
- The event leaves after every position below *p* has been completed.
- Events of retirement leave in the order their requests reached the
  merge, so their *p* never decreases. Two requests with no OK result
  between them carry the same *p*.

Requests to different slices can reach the merge in another order than
their RETIRE writes, for example when the results of the first slice
wait for ``res_ready`` and the second slice has none. Their events then
leave in merge order, and the later write can carry the lower *p*.

Software must not write descriptor *d* again until its event has arrived.
A full event queue stops the head.

A marker place is held from the RETIRE until its event enters the event
queue. A RETIRE that finds all four held gets an ERROR response within
the time of a register access and does nothing, so the register port
stays free for the FORCE_COMPLETE that can unblock the head. Software
writes it again after an event has arrived. A RETIRE that gets a marker place
completes once its request has entered the slice's lookup queue. It can
wait there only while that queue is full, which needs results of the
slice waiting for ``res_ready``. Decrements and probes do not wait behind
it, because they use the slice's service queue.

5.4 Requests that meet
----------------------

Where requests meet on one resource, the outcome is as follows.

==============================================  ============================
Case                                            Outcome
==============================================  ============================
two OK results of one descriptor                each increments the count
decrement and increment of one count word       both take effect
completion for a position and the head          order is free; the completion
reaching it                                     is accepted while the flag
                                                is clear
a completion repeated                           the second is rejected
WAY_WRITE or DESC_WRITE during lookups of that  each lookup sees the old or
entry                                           the new value; order is free
COUNT_READ during traffic on that descriptor    returns the count at some
                                                cycle during the command
TRACKER_READ during traffic                     order is free; the result
                                                stream may wait up to 16
                                                cycles
FORCE_COMPLETE and a completion of one          exactly one is accepted
position
DESC_READ of *d* between RETIRE and its event   the valid bit reads set or
                                                clear, and clear after the
                                                event
==============================================  ============================

6 Resets
========

Each domain has its own active-low reset. Both edges of each reset pass
through a two-register synchronizer of the domain's clock, so the clock
must run while the reset is low. The domain's logic enters reset at the
third or fourth rising edge after the reset port falls and leaves it at
the third or fourth rising edge after the port rises. With ``test_mode``
low, every output changes only after a rising edge of its clock, and no
output follows a reset port through logic without a register. With
``test_mode`` high the reset ports reach the gated outputs directly.
``core_rst_n`` must stay low for at least four ``core_clk`` cycles, and
``fabric_rst_n`` for at least four ``fabric_clk`` cycles.

From the edge at which the core enters reset, ``hdr_ready``,
``cpl_ready``, ``res_valid`` and ``evt_valid`` are low. A transfer taken
in the cycles between ``core_rst_n`` falling and that edge is discarded
with every other operation. A core reset alone clears every operation,
the tracker, the retire requests and the event queue. After release the
core sweeps its tables for about 270 cycles, writing every way entry and
descriptor invalid and every count zero. During the sweep ``hdr_ready``
and ``cpl_ready`` stay low, CORE_READY is low and core registers answer
with ERROR. An access to a core register that is in flight when the core
reset asserts ends with an ERROR response, and the core takes no request
until its sweep has ended. An access whose reply reached the fabric side
less than about two ``fabric_clk`` cycles before the reset's CORE_READY
level did ends with OKAY instead. Its effect is undone by the reset in
either case. After the sweep ``cpl_ready`` rises. Completions are dropped
and counted until software sets ENABLE, and ``hdr_ready`` stays low until
then. Software sets ENABLE once the DMA engine has returned or flushed
every completion from before the reset.

``fabric_rst_n`` is the AHB-Lite reset of the register port. It can fall
at any time and rises synchronously to ``fabric_clk``, as the bus's
masters see it. While the fabric domain is in reset, ``ahb_hreadyout``
is high and ``ahb_hresp`` is OKAY. An access whose address phase comes
after ``fabric_rst_n`` has risen is held with ``ahb_hreadyout`` low
until the domain has left reset, and is then served like any other, ID
and STATUS included. A fabric reset alone aborts the access in flight.
No bus input sampled after ``fabric_rst_n`` falls takes effect, so a
write that the reset cuts takes effect with its own data or not at all.
A command that the core had already taken completes there, with its
reply dropped, and the first access after the reset gets its own reply.
The core's streams are not affected.
