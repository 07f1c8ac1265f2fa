# ============================================================================
# cts.tcl
# Top clock tree, layers and repair margins
# ============================================================================

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals use M2 to M7 with M1 for pin access. Clock nets above the last
# buffer before gates, flops and slice clock pins are held to M6 and M7.
set signal_layers M2-M7
set trunk_layers  {M6 M7}
set top_layer     M7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock buffers are SLVT, as in the slice: the LVT tree reached 614 ps at
# its latest register (T14) against the 590 ps budget.
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set clock_port_buffer  BUFx16f_ASAP7_75t_SL
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set leaf_buffer        BUFx12f_ASAP7_75t_SL
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set cluster_size       14
set cluster_diameter   25
set slice_clock_buffer BUFx24_ASAP7_75t_SL

# Buffers may stand over the slices until legal placement moves them off,
# which shortened the tree's longest branches (spread 218 ps against 362).
#
# Without a buffer distance the builder drove level nets 170 x 190 um wide
# from one BUFx24 (262 ps of slew at the next buffer's input): the tree
# buffers its wires every 60 um instead.
set tree_options       {-no_obstruction_aware -distance_between_buffers 60}

# The wire from the clock port's buffer to the tree's root is repeated at
# this length (um); unrepeated it ran 194 um with 192 ps of slew.
set clock_port_wire    60

# A subtree whose latest sink is more than the tolerance (ps) early gets
# delay cells in front of it.
set balance_passes    5
set balance_tolerance 15

set clock_buffer_ladder {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_slew_target   36

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set setup_margin 0
set hold_margin  0

# The placed top misses setup by over 300 ps on the header decision and
# the clock gate enables, and a full setup repair after the tree ran for
# over 25 minutes without a pass. After the tree only the worst endpoint
# is worked.
set setup_repair_options {-repair_tns 0}

# Hold is repaired after the tree. On the tree of T11 it found 5,620
# endpoints and ran 27 minutes without finishing a pass; the tree of T21,
# with rows in the channels, left 2,718 endpoints below zero at the fast
# corner, at worst -55.5 ps on the header skid registers.
set hold_repair 1
set hold_cells   {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
