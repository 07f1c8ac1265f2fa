..
   ===========================================================================
   mutants.rst
   Mutants that the top's bench leaves alive
   ===========================================================================

=========================================
Mutants that the top's bench leaves alive
=========================================

1 Run
=====

The sign-off mutants check of the top (``signoff run --only mutants`` on
commit 75d4852, the RTL of commit 9bbd1ed with the bench of 75d4852)
catches 27 of 30 mutants in all (one more proved equivalent) and 18 of
20 in control logic (two more proved equivalent), above its bars of 85%
and 70%. Five mutants survive. A second run of the check on the same
commit gave the same five.

Each survivor was read against the RTL and then simulated side by side
with the unmutated top: every run of the bench drove both copies with the
same inputs, and a wrapper compared every valid, ready and ``scan_out``
signal each cycle, result and event data while valid, and AHB-Lite read
data at the end of each read. The wrapper was first run on two mutants
that the bench catches (10 and 29) and showed differences for both. For
the five survivors it showed none in any of the twelve bench runs. The
wrapper is not part of the repository.

2 Survivors
===========

The table lists each survivor with what it changes and why no port sees
it in functional mode.

====  ==================================  ============================================================
No.   Mutant                              Why no port sees it
====  ==================================  ============================================================
4     ``s3_op[3]`` stuck at 0 in the      The compare also matches op 14, which no source sends: lookups,
      DESC_WR_HI compare of slice 0's     retires and the sweep carry op 0, the service bus carries
      descriptor unit                     probes, decrements and the register unit's codes 3 to 9. Only
                                          a scan load could put op 14 in the register.
18    bit 1 of slice 1's sweep index      The sweep visits every index once in another order and ends
      inverted                            on the same cycle. Nothing is started and every core register
                                          answers ERROR until the sweep ends, so the order is not seen.
20    scan enable of slice 0's service    The service input register loads every cycle instead of when
      input clock gate inverted           ``svc_valid`` is high. It is read only in the cycle after a
                                          valid operation, when both designs loaded it. A scan shift
                                          on the inserted netlist would see it.
101   ``s5_index == 8'hFF`` stuck at 1    Slice 3's ``sweep_done`` rises after its first sweep
      in slice 3's sweep end              operation. CORE_READY waits for all four slices, which leave
                                          reset on the same edge, so no port changes. The slice's own
                                          bench checks ``sweep_done`` at 263 cycles, but the top's
                                          check runs only the top's bench.
108   ``s3_op == SV_COUNT_READ`` stuck    The count register file is read for every valid operation.
      at 1 in slice 1's count read        The extra read data are used by no operation that did not
      enable                              read before, and a read cannot spoil a write.
====  ==================================  ============================================================

No test was added, since none of the five changes a port in functional
mode. They stay listed here and in the README as survivors.
