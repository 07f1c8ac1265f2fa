..
   ===========================================================================
   top_t65.rst
   Top: make signoff of the register port's fix (T65, slice R18) and the
   sign-off of its ECO database (T66)
   ===========================================================================

=====================================================================
Top: make signoff of the register port's fix, then its ECO database
=====================================================================

1 Runs
======

Commit 9bbd1ed changes the register port of the top (the raw fabric
reset gates the start of a core-register access and the STATUS clear,
and a table write waits only for the service credits out at its send and
its own) and times ``fabric_rst_n`` with the port's 1.25 ns. The slice's
RTL is unchanged. T65 is ``make signoff`` of commit 9bbd1ed from a clean
clone with an empty build folder (``FLOW_THREADS=12 SIGNOFF_JOBS=8``);
its slice is R18. While its top flow ran, the clone was moved forward to
commit a305e0c. The commits between touch the crossing list of the top's
sign-off configuration, the documents, the bench and the records, and
none of the flow's inputs (``git diff --stat 9bbd1ed a305e0c`` lists no
file under ``rtl``, ``flow``, ``scripts`` or ``views`` and no Makefile).

T65 was stopped after 238 minutes, in the first slew pass of its ECO
stage, whose incremental route of 244 nets still had 402 router markers
at its 13th of 20 iterations. A pass with markers is not taken, and the
second pass starts from the same database, so it would have repeated the
first and the top's sign-off run would have ended after this session's
time. T66 is T65's ECO database as the Vt swap left it (before the slew
passes), in a copy of T65's build folder in a clone of a305e0c, taken
through ``make signoff-top`` (final stage, GDS, sign-off run) on eight
threads, with the project's top checks beside it. T66 is not one
``make signoff`` of one commit.

2 T65: make signoff of commit 9bbd1ed
=====================================

The steps log up to the stop::

      0 min  xcheck               pass  0 min
     29 min  slice-views          pass  29 min
     54 min  signoff-slice        pass  25 min
     54 min  scan-sim-slice       pass  0 min
     54 min  slice-trunk          FAIL  0 min
     55 min  check-routed-slice   pass  0 min

The slice (R18) signed off with the figures of R17 (SIGNOFF PASS, 30
passed; setup +5.758 ps, hold +4.546 ps); its trunk report again reads
76.85 um below M5.

The top's stages, setup at the slow corner and hold at the fast and slow
corners under their own derates, slew misses at the slow corner:

==============  ===========  ===========  ===========  ==========  ========
Stage           Setup        Hold slow    Hold fast    Slew        Markers
==============  ===========  ===========  ===========  ==========  ========
placement       -1.7 ps      --           --           --          --
global route    -24.7 ps     -6.2 ps      --           172         --
detailed route  -31.7 ps     -9.8 ps      -5.7 ps      1,666       0
ECO and swap    +6.2 ps      -2.3 ps      -0.5 ps      173         0
==============  ===========  ===========  ===========  ==========  ========

The worst setup paths from global route on run from the serializer's
marker entry register to the clock gates of banks 15 to 19 (about 760 ps
of data through nine logic levels and five wire buffers), with the clock
gates' clock about 160 ps earlier than the launch register's::

    Startpoint: u_serializer.marker_entry[21]$_DFFE_PP_
    Endpoint: u_serializer.g_bank[17].u_gate.u_icg
      524.9   clock network delay (propagated)
    1284.9   data arrival time
      311.7   clock network delay (propagated), capture
     -31.7   slack (VIOLATED)

The ECO stage's repair met setup on its estimate (+5.2 ps) and added 301
hold buffers, then routed all 58,373 nets again from their guides (no
marker); on the routed parasitics setup read -61.4 ps until the Vt swap
put 414 cells on their SLVT twins (+6.2 ps). The first slew pass sized
37 drivers, added 37 halfway buffers and 31 hold buffers and routed 244
nets again, which did not converge (markers 1,520, 1,139, 905, 844, 808,
739, 709, 609, 480, 402 over its iterations) before the stop.

3 T66: sign-off of T65's ECO database
=====================================

The final stage and the top's sign-off run took 65 minutes on eight
threads. The sign-off run ended SIGNOFF FAIL (27 passed; failed slack
and electrical; record open; lock, frozen, antenna and rebuilt not
applicable)::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 173 pins over; worst place61552/A 0.2085 ns (at most 0.09)
          fail slew/func/TT: 75 pins over; worst place61849/A 0.1858 ns (at most 0.09)
          fail slew/func/FF: 59 pins over; worst place61849/A 0.1772 ns (at most 0.09)
    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.000499 ns, u_serializer.g_bank[13].flags[40]$_DFF_P_/QN
               to u_serializer.g_bank[14].flags[40]$_DFF_P_/SI; 1 of 20466 endpoints miss
    figures: setup_slack_ns=0.006197 hold_slack_ns=-0.000499 power_mw=202.85

The same slew and hold items fail in the shift mode. Setup passes at
every corner in both modes (+6.2 ps slow), and hold passes at the slow
(+6.5 ps) and typical (+8.8 ps) corners. ``fabric_rst_n`` meets the
register port's 1.25 ns with +833 ps of setup at the slow corner. The
bench with the register port's three new tests (16 of 16), coverage,
mutants (27 of 30 and 18 of 20), equivalence, the RTL comparison,
gate-level simulation, structure, crossings (with the new
``fabric_rst_n`` endpoints), clocks, routing, DRC, LVS, the grid, static
IR drop (1.71%), the constraint checks and the fault injections pass.
Sign-off power is 202.9 mW.

4 Checks of T66
===============

==================  ======  ==================================================
Check               Result  Figure
==================  ======  ==================================================
check-routed-top    pass    core_clk skew 87.8 ps, insertion 588.2 ps, hold
                            buffers 2.9%, SLVT 4.6%, channels 9.97 and 9.99 um
top-trunk           FAIL    394.86 um below M6 on 1,167 trunk nets
flat-timing         FAIL    setup -15.8 ps slow (read_ptr[0] to res_data[16]),
                            hold -6.3 ps fast (hdr_data[30] to the ingress skid
                            buffer), core_clk skew 150.6 ps over both levels
wire-budget         FAIL    slice 1's result words -27.0 ps (462.6 um)
scan-sim-top        pass
handoff-top         pass
handoff-check       pass
==================  ======  ==================================================

The routed picture is ``top_t66_final.png``.

5 What failed or went unchecked
===============================

- ``make signoff`` of commit 9bbd1ed did not run to its end: T65 was
  stopped in its first slew pass, so the slew and hold passes, the top's
  final stage in that run, its sign-off run and its checks did not run
  there. T66 ran them on the ECO database without the slew passes.
- The slew pass's route did not converge on this layout (402 markers at
  its 13th iteration), where on T62's layout it ended with none (T63).
  The cause was not read; the edited nets lie in the east strip, whose
  cells fill 45 to 55% of each 10 um bin at placement.
- The lock check is not applicable in the clones that ran T65 and T66,
  which lie outside the project's shared folder; it passes in the
  project's own checkout.
- The top's power report by unit group (``make power``) was not run.
