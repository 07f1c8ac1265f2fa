..
   ===========================================================================
   top_power_grid.rst
   Top grid stopped on unrepaired M6 channels
   ===========================================================================

================================
Top power grid and the M7 straps
================================

1 Cause
=======

The first top grid had M1 and M2 rails, M5 and M6 straps, an M8 and M9
mesh at a 21.6 um pitch, and a connection from M6 straight to M9. pdngen
stopped::

    [WARNING PDN-0178] Remaining channel (1.0800, 1.4490) - (288.4680, 12.9210) on M6 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (1.0800, 23.0490) - (47.0560, 34.5210) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The channels repeat at the M8 pitch and are centred on the M8 straps. A
via stack from M6 to M9 needs an M8 landing of its own net, so under every
M8 strap of the other net the M6 straps had no way up, and pdngen found
them isolated. Cut pitches and the macro grids made no difference: a run
without either failed the same way.

2 Fix
=====

M7 straps (0.544 um, a pair every 10.8 um) now join M6 to M8, and M8 to M9
as before. Each slice takes the M7 straps that cross it on its M6 supply
pins, so the slice grid needs no change. The pairs and the gap between them
take about a sixth of the M7 tracks, which the top's signals and clock
trunk share.

==================  ==================  ==================
Figure              M6 to M9 direct     M6 to M7 to M8/M9
==================  ==================  ==================
pdngen              PDN-0179            completes
check_power_grid    not reached         VDD and VSS connected
==================  ==================  ==================

3 Not checked
=============

The via arrays of the new connections were not run through DRC, and the
static drop was not analysed. The cut pitches (0.078 um on V6, 0.114 um on
V8) follow the kit notes and are unproven on this grid.
