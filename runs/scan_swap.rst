..
   ===========================================================================
   scan_swap.rst
   Scan flops rebuilt in the database
   ===========================================================================

=====================
Scan swap in the odb
=====================

1 Cause
=======

The scan stage first swapped each DFFHQNxN for its SDFHxN twin with
``swapMaster``, which keeps the instance and its connections. On the
scratch netlist used for floorplan work before the RTL landed (the slice's
ports and macros with stand-in logic), the database refused the first
swap, because the scan master has two pins more, and the stage stopped::

    [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L addr_q\[40\]$_DFF_P_

2 Fix
=====

``scan_swap.tcl`` records the CLK, D and QN nets of each flop, destroys it
and creates the scan twin under the same name on the same nets, with SE on
``scan_en``. SI stays open until the chains are stitched by location after
global placement. Flops with an asynchronous clear (the reset
synchronizers at the top) have no scan twin and are listed in
``2_3_scan.txt``.

======================  ==================  ================
Figure                  swapMaster          rebuilt flops
======================  ==================  ================
Scratch slice netlist   stopped at the 1st  746 of 746
Slice RTL               not run             4,656 of 4,656
Top RTL                 not run             6,354 of 6,358
======================  ==================  ================

3 Not checked
=============

The chains were not shifted in simulation here. The scan-shift simulation
through every chain belongs to the project's own scripts.
