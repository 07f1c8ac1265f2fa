..
   ===========================================================================
   slice_scan_out.rst
   Scan outputs with two drivers in the netlist
   ===========================================================================

=============================
Scan outputs of the slice
=============================

1 Cause
=======

The RTL ties ``scan_out`` low, and synthesis drives each bit from a shared
TIELO through a BUFx2 of its own. The stitch stage moved each port to the
last flop of its chain but left the old buffer on a net still named
``scan_out[k]``, because the buffer counted as a load of the tie net.
``write_verilog`` then joined that net to the port, so every scan output
had two drivers and the scan shift simulation of the placed slice failed.

2 Fix
=====

``scan_stitch.tcl`` now removes the port's old driver once the port has
left its net, and walks back through buffers, inverters and ties, removing
each driver whose net has no load left. The tie stays where it still
drives another net (here bit 80 of ``out_data``)::

    scan: removed _35255_ (BUFx2_ASAP7_75t_L) from scan_out[0]
    scan: removed _35256_ (BUFx2_ASAP7_75t_L) from scan_out[1]
    scan: removed _35257_ (BUFx2_ASAP7_75t_L) from scan_out[2]
    scan: removed _35258_ (BUFx2_ASAP7_75t_L) from scan_out[3]

3 Result
========

``make scan-sim-slice`` on the placed database now passes. The placement
figures are those of S5, since only the four buffers changed.

======  =====  ========  ========  ======
Chain   Flops  Measured  Polarity  Result
======  =====  ========  ========  ======
0       1063   1063      inverted  pass
1       1063   1063      inverted  pass
2       1063   1063      inverted  pass
3       1064   1064      true      pass
======  =====  ========  ========  ======

The shift simulation ran on the placed netlist only, not on the routed
one.
