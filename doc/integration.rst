..
   ===========================================================================
   integration.rst
   Views, clocks, resets, power and rules for chip integration
   ===========================================================================

============================
Sacele-TMU integration notes
============================

1 Design
========

Sacele-TMU is the protection-key tag-matching unit of the NIC's 800 Gb/s
fabric port. It takes one header a cycle at 1.04 GHz, checks its key,
rights, protection key and bounds, and returns a result with the host
address and a completion handle. The DMA engine returns the handle as a
completion, and software retires descriptors through an AHB-Lite register
port. The ports, formats, registers and ordering rules are given in the
Sacele-TMU port interface, and the structure behind them in the
Sacele-TMU specification.

The block is delivered as one hard macro, ``sacele_tmu``. It contains four
copies of the hardened slice ``tmu_slice`` and 27 SRAM macros, and it is
closed on ASAP7 at end of life (slow corner, 0.63 V, 100 C, with the
long-life derates of the Sacele-TMU specification, section 8.1).

2 Views
=======

Every view is built by ``make`` from a checkout and the installed tools.
``make handoff`` writes the views of both levels into
``build/handoff/<level>/`` from the final build of each level
(``HANDOFF_FROM``, by default ``build/``), and builds nothing there.
``make handoff-check`` checks them, and ``make signoff`` runs both after
its other steps. The level is ``tmu_slice`` or ``sacele_tmu``.

The views and their files are these.

================  ================================  ==========================================
View              File                              Made by
================  ================================  ==========================================
GDS               ``<level>.gds``                   the final stage's merge, with filler cells
DEF               ``<level>.def``                   the final stage
LEF abstract      ``<level>.lef``                   ``views.tcl`` on the final database
Liberty           ``<level>_slow.lib``,             ``views.tcl``, then ``handoff_model.py``
                  ``<level>_fast.lib``
netlist           ``<level>.v``, ``<level>_pg.v``   the final stage, without and with supplies
SPEF              ``<level>_<corner>.spef``         the final stage, slow, typical and fast
SDC               ``<level>.func.sdc``,             ``handoff_sdc.tcl`` and ``handoff_sdc.py``
                  ``<level>.shift.sdc``,
                  ``longlife.tcl``
scan chains       ``<level>.stil``                  ``handoff_scan.tcl`` on the final database
================  ================================  ==========================================

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction. The fakeram macros have no layout in the kit and are
empty cells in the GDS. Figures that rest on their typical-only timing
views are estimates.

2.1 Abstract
------------

The abstract holds every signal pin with its shapes, an obstruction for
each layer that the block uses and the supply pins. Signals use M1 to M7
at the top and M1 to M6 in a slice. Each signal pin is cut out of its
layer's obstruction with 0.072 um of space around it. The top's supply
pins are its M9 and M8 stripes, and the chip's grid joins them from
above. A slice's supply pins are its M6 straps.

2.2 Timing models
-----------------

Each model is written from the routed database and its SPEF, one corner
a session, without a port driver. ``write_timing_model`` leaves the
derates out, so the port timing of each model is then moved to the flat
timing of the level under the corner's derates of
``flow/constraints/longlife.tcl``. The models therefore carry the derates,
and the chip must not derate the block's instance again.

The setup and hold arcs of an input are single values, taken at an ideal
input transition. An output has one delay table for both checks, so the
slow model gives the latest clock-to-output delay (setup) and the fast
model the earliest (hold). The clock pin's earliest and latest insertion
are the clock tree arcs. ``core_clk`` and ``fabric_clk`` are asynchronous,
and no arc relates a port of one to a register of the other.

2.3 Constraints
---------------

The SDC files hold the constraints of each mode as sign-off reads them,
written out flat with ``write_sdc``. The block's budgets count from the
mean clock arrival at its registers. In these files each port delay
counts from the clock port instead, moved by that mean arrival:
maximum delays by the slow corner's and minimum delays by the fast
corner's. Setup is therefore read at the slow corner and hold at the
fast corner. Each file sources ``longlife.tcl``, which sets the derates of
the corner named in ``SIGNOFF_ROLE`` (``slow`` or ``fast``). The reason
for each timing exception is in the source file under
``flow/constraints/``.

2.4 Scan description
--------------------

``<level>.stil`` describes every chain, traced in the routed database
from its scan input to its scan output: the cells in order, the length,
the clock and the inversion. A chain of the top that runs through a slice
lists the slice's cells as ``u_slice<n>/<cell>``. The shift procedure
and the test setup hold the test inputs as the shift-mode constraints
set them.

3 Ports and pin sides
=====================

The port groups, their edges and their budgets are these. A budget is
the delay outside the block, counted from the mean arrival of the clock
at the block's port registers, and it covers every port of its group
(``hdr_ready`` has 380 ps, ``res_ready`` 520 ps).

==========================================  ======  ==========  ================
Group                                       Edge    Clock       Budget, in / out
==========================================  ======  ==========  ================
header, ``hdr_*``                           west    core_clk    380 ps
completion, ``cpl_*``                       west    core_clk    430 ps
result, ``res_*``                           east    core_clk    520 ps
event, ``evt_*``                            east    core_clk    430 ps
register port, ``ahb_*``                    south   fabric_clk  1.25 ns
``core_clk``, ``core_rst_n``                north               asynchronous
``fabric_clk``                              south
``fabric_rst_n``                            south   fabric_clk  falls at any time, rises on
                                                                an edge within 1.25 ns
``scan_en``, ``test_mode``, ``scan_*``      north               3 ns in shift
==========================================  ======  ==========  ================

``core_clk`` enters at the middle of the north edge. Every input is
timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 4 fF
load. ``hdr_data`` and ``cpl_data`` land in skid buffers, and
``res_ready`` and ``evt_ready`` reach the load enables of the output
registers. Every stream output is driven from a register.
``hdr_ready``, ``cpl_ready``, ``res_valid`` and ``evt_valid`` also pass
one gate from their own copy of the core reset register, so they change
only after a ``core_clk`` edge, also when the core reset is asserted.

The register port decodes ``ahb_haddr[5:0]`` and takes word accesses
only. HBURST, HPROT and HMASTLOCK are not ports, because a register
slave does not use them. ``ahb_hsel`` comes from the fabric's decoder and
``ahb_hreadyout`` goes to its response multiplexer.

4 Clocks
========

The block has two clocks, and both run at 10 ns in scan shift.

==========  ============  =====================  ==============================
Clock       Functional    Source                 Sinks
==========  ============  =====================  ==============================
core_clk    960 ps        NIC core clock         slices, top datapath, macros
fabric_clk  2.5 ns        AHB-Lite fabric clock  register slave and its side of
                                                 the crossing
==========  ============  =====================  ==============================

The clocks are asynchronous. The only path between them is the register
crossing, a four-phase request and acknowledge handshake whose data is
held stable. The block's constraints bound those paths by a maximum
delay instead of timing them, and the chip's constraints must declare no
phase relation between the two clocks.

The block's clock targets are these.

=========================  ==================================================
Item                       Value
=========================  ==================================================
insertion delay            590 ps at most, at the slow corner with derates
                           (235 ps in a slice and 295 ps above it, underated)
skew                       100 ps in each domain
transition                 40 ps on clock nets, 90 ps on data nets
uncertainty                30 ps setup, 10 ps hold
=========================  ==================================================

Because the port budgets count from the mean clock arrival at the port
registers, the chip's clock tree takes the block's insertion delay as
part of its own balance.

5 Resets
========

Each domain has its own active-low reset. Both its edges pass a
two-register synchronizer and the distribution registers of the domain,
which ``test_mode`` bypasses, so the domain enters and leaves reset three
or four clock edges after the port changes. Every register clears on a
clock edge, so a reset must stay asserted for at least four rising edges
of its domain's clock, with the clock running. ``fabric_rst_n`` rises
synchronously to ``fabric_clk``, as the AHB-Lite reset does.

The effect of each reset is as follows.

- A core reset clears every operation, the tracker, the retire requests
  and the event queue. After release the core sweeps its tables for about
  270 cycles, writing every way entry and descriptor invalid and every
  count zero. CORE_READY then rises. ``hdr_ready`` stays low until
  software sets ENABLE, and completions are dropped and counted in
  DROPPED until then. RETIRE commands that had not yet sent their events
  get none.
- A fabric reset aborts the register access in flight and leaves the
  core's streams running. ``ahb_hreadyout`` is high while the fabric
  domain is in reset, and an access that starts after ``fabric_rst_n``
  has risen waits until the domain has left reset.

The resets can be released in either order. At power-on both are
asserted together with both clocks running.

6 Software
==========

6.1 Start-up
------------

Software brings the block up in this order.

1. Release ``fabric_rst_n`` and ``core_rst_n``.
2. Read ID, which returns 0x544D5501.
3. Poll STATUS until CORE_READY (bit 1) is set.
4. Write 1 to STATUS bit 0 to clear CORE_RESET_SEEN.
5. Load the descriptors, then the way entries that name them.
6. Read STATUS. If CORE_RESET_SEEN is set, a core reset hit the load, and
   software returns to step 3.
7. Set ENABLE (CONTROL bit 0), once the DMA engine holds no completion
   from before the last core reset.

A descriptor is loaded by writing DATA0 to DATA3 and then COMMAND with
op 3. A way entry is loaded by writing DATA0 and DATA1 and then COMMAND
with op 1. The COMMAND word is::

    command = op | way << 4 | slice << 8 | index << 12

After a core reset alone, software makes the DMA engine return or flush
every completion it holds, and then repeats the sequence from step 3.
The sweep has cleared the tables.

6.2 Hash
--------

Software places a key with the block's hash. The key is the job, virtual
network and endpoint, 36 bits in all, and a key must sit in one way of
its bucket only::

    key    = (uint64_t)job << 20 | vnet << 16 | endpoint;
    h      = (key ^ key >> 10 ^ key >> 20 ^ key >> 30) & 0x3ff;
    slice  = h & 3;
    bucket = h >> 2;

6.3 Retirement and recovery
---------------------------

Software retires a descriptor with RETIRE (op 6) and waits for its event.
RETIRED means the count was zero. BUSY means it was not, which points to
a lost completion or an underflow. The descriptor must not be written
again before its event has arrived.

A completion lost by the DMA engine stops the head. Software reads the
head position from POSITION bits 11:0, reads that position with
TRACKER_READ, and completes it with FORCE_COMPLETE. The handle is rebuilt
from the record::

    handle  = position << 12 | slice << 10 | desc << 2 | kind << 1;
    handle |= parity(handle);     /* XOR of bits 23:1 */

7 Power
=======

The block has one supply net, VDD, and one ground net, VSS. Rails are on
M1 and M2. Each slice has M5 and M6 straps, and the top has an M8 and M9
mesh over the whole die that joins the slices' M6 straps. Signals use M1
to M7 at the top, so M8 and M9 over the block carry only its power. The
chip's grid connects to the block's M9 straps.

The static drop limit is 3% per rail, split as 0.5% in a slice and 2.5%
at the top. The block's drop is counted from its M9 straps, and the drop
of the chip's grid down to them is the chip's.

The drop analysis takes these macro powers.

==================  =====  ======  =======
Macro               Count  Each    Total
==================  =====  ======  =======
fakeram_256x64      16     3 mW    48 mW
fakeram_256x128     4      5 mW    20 mW
fakeregfile_64x64   4      3 mW    12 mW
fakeram7_2048x39    1      6 mW    6 mW
fakeram7_256x32     2      2 mW    4 mW
==================  =====  ======  =======

The macros take 90 mW in all. At one header a cycle, with balanced
keys, the block takes 134.8 mW at the typical corner and 131.7 mW at the
slow corner by its Liberty views, and each slice takes 25.8 mW (``make
power`` on the final databases of ``make signoff`` of commit 15fc71b).
Of the total, 90.9 mW is the memories' power from their typical-only
views, which is an estimate. Leakage is 4.0 mW at the typical corner and
7.5 mW at the slow corner. The drop analysis adds the macro powers above
to the views' figures.

8 Scan
======

Every functional register is a scan register, and chains never mix clock
domains. Chains 0 to 15 run through the slices (slice *s*, chain *c* is
chain 4\ *s*\ +\ *c*), chains 16 to 18 through the top's ``core_clk``
registers and chain 19 through its ``fabric_clk`` registers. Clock gates
open while ``scan_en`` is high, and SRAM inputs are registered.

The modes set the test inputs as follows.

=========  ===========  =============  =====================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  =====================================
func       0            0              core_clk 960 ps, fabric_clk 2.5 ns
shift      1            1              both 10 ns
=========  ===========  =============  =====================================

``test_mode`` stays high through scan capture too, so that the tester
drives the resets directly.

9 Integrator's obligations
==========================

The block works as specified only if the chip provides the following.

- ``core_clk`` and ``fabric_clk`` come from independent sources or are
  constrained as asynchronous at the chip level.
- Each clock runs while its reset is asserted.
- ``scan_en`` and ``test_mode`` are held low in functional mode.
- The DMA engine returns each handle unmodified and once, and after a
  core reset it returns or flushes every earlier completion before
  software sets ENABLE.
- No descriptor is written again before its retirement event has
  arrived.
- A marker place is held from the RETIRE until its event enters the
  event queue. A RETIRE that finds all four held gets an ERROR response,
  and software writes it again after an event has arrived.
- The agents that take results and events do not depend on the register
  port, because a RETIRE write waits for both ports to move.
- ENABLE is cleared only when OCCUPANCY is zero, because completions are
  dropped while it is clear and the head then stops until each open
  position is completed by hand.
- Software checks CORE_RESET_SEEN after each table load, because a core
  reset between the DATA writes and COMMAND clears the data.
