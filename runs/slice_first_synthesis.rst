..
   ===========================================================================
   slice_first_synthesis.rst
   First slice synthesis and the way count
   ===========================================================================

==============================
Slice first synthesis and WAYS
==============================

1 Result
========

The slice was synthesized by ``make slice-synth`` with the flow's settings
(WC corner, LVT, empty adder map, ``-noabc`` with the speed script, slang
front end, DFFHQx4 barred). A second and third synthesis of the same RTL,
with ``WAYS`` set to 3 and 5 in a scratch copy of the package, measured the
cost of one way. The table gives Yosys's own counts, macros left out of the
cell count.

=====  ===========  ======  =================  =================
WAYS   Logic cells  Macros  Logic area (um2)   Macro area (um2)
=====  ===========  ======  =================  =================
3      21,315       5       2,775              3,669
4      21,676       6       2,797              4,359
5      21,920       7       2,822              5,049
=====  ===========  ======  =================  =================

Macro areas are the Liberty figures that Yosys reports; the LEF outlines
add up to 4,448 um2 at four ways.

The 3 and 5 runs were made on the RTL of that hour and the 4 run a few
minutes earlier, so their difference (300 to 360 cells a way) is the
figure to use, not the absolute counts. A later RTL gave 22,733 logic cells
and 4,656 flops at four ways (``synth_stat.txt``)::

    22739 7.35E+03 cells
     4656  1357.69   DFFHQNx1_ASAP7_75t_L
       16    4.432   ICGx2_ASAP7_75t_L
   Chip area for module '\tmu_slice': 7350.918720

2 Decision
==========

One way moves a slice by about 300 cells, 25 um2 of logic and one
702 um2 macro. No way
count brings the slice to the specification's 24,000 cells at synthesis,
while four ways give the specification's 27 macros. ``WAYS`` stays at 4.
After scan, port buffers and repair the placed slice holds 24,078 cells
(see the slice outline record), which is within a few percent of the
estimate.

3 Not checked
=============

The 3 and 5 runs were not placed. The top's cell count is in the top
placement record.
