..
   ===========================================================================
   runs.rst
   Table of flow runs
   ===========================================================================

=========
Flow runs
=========

1 Runs
======

Every run below stops at placement, with ideal clocks. Timing is at the
slow corner (setup) and the fast corner (hold) with the long-life derates
and 30 ps of setup uncertainty. Utilization counts cells, taps and macros
over the core. No run reached global routing, so overflow and DRC are not
measured; hold is the ideal-clock reading before any hold repair.

===  ==========  =================  ======  ========  =====  ======  ========  =======  ========  =======  =======================
Run  Level       Outline (um)       Cells   Area um2  Util   WNS ps  TNS ps    Hold ps  Overflow  DRC      Record
===  ==========  =================  ======  ========  =====  ======  ========  =======  ========  =======  =======================
S1   tmu_slice   81.000 x 162.000   22,868  3,285.7   61.9%  +13.5   0         -16.0    not run   not run  slice_outline.rst
S2   tmu_slice   85.050 x 170.100   24,078  3,501.8   57.6%  +14.0   0         -14.9    not run   not run  slice_outline.rst
S3   tmu_slice   86.238 x 172.530   24,155  3,507.4   56.0%  +42.9   0         -14.4    not run   not run  slice_outline.rst
S4   tmu_slice   86.238 x 172.530   21,822  3,187.3   53.8%  +15.8   0         -13.9    not run   not run  slice_outline.rst
S5   tmu_slice   84.564 x 169.020   21,766  3,180.6   56.0%  +15.4   0         -16.2    not run   not run  slice_outline.rst
T1   sacele_tmu  305.748 x 397.440  43,508  6,734.8   58.8%  -752.3  -181,792  -18.5    not run   not run  top_first_placement.rst
T2   sacele_tmu  305.748 x 397.440  --      --        --     --      --        --       not run   not run  top_first_placement.rst
===  ==========  =================  ======  ========  =====  ======  ========  =======  ========  =======  =======================

Cells exclude taps and macros. Area is standard-cell area. T1 stopped on
four unconstrained endpoints and was measured from a copy in which that
check only reports. T2 rebuilt every buffer tree before repair and was
stopped inside repair at -1,939.7 ps, so it has no placed figures. The top
runs rest on the estimated slice view of S3, and the top outline has since
moved to 300.348 um by 390.42 um with the S5 slice.

The runs before S1 on a stand-in netlist, the WAYS comparison and the power grid
trials are described in their own records (``slice_first_synthesis.rst``,
``scan_swap.rst``, ``top_power_grid.rst``).
