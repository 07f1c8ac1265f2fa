# ============================================================================
# place.tcl
# Slice placement settings and scan chains
# ============================================================================

# Signals use M2 to M6, and the supply pins are on M6.
set_routing_layers -signal M2-M6

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set place_density   0.50
set place_padding   0
set repair_setup    1

# Behind a strong buffer a long wire keeps a legal slew and still costs
# hundreds of picoseconds (about 32 ohm and 0.17 fF a micron), so repair
# splits wires at 80 um.
set max_wire_length 80

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains as {clock {chain ...}}; chain c runs from scan_in[c] to scan_out[c].
set scan_chains {core_clk {0 1 2 3}}

# First register of a two-register synchronizer
set sync_first_stage {sync[^.]*\.stage1}
