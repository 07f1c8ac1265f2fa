# ============================================================================
# place.tcl
# Top placement settings and scan chains
# ============================================================================

# Signals use M2 to M7, and M8 and M9 carry the mesh.
set_routing_layers -signal M2-M7

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set place_density   0.45
set place_padding   0
set repair_setup    1

# Behind a strong buffer a long wire keeps a legal slew and still costs
# hundreds of picoseconds (about 32 ohm and 0.17 fF a micron), so repair
# splits wires at 80 um.
set max_wire_length 80

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains as {clock {chain ...}}; the slices carry chains 0 to 15 themselves.
set scan_chains {core_clk {16 17 18} fabric_clk {19}}

# First register of a two-register synchronizer
set sync_first_stage {sync[^.]*\.stage1}
