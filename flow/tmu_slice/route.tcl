# ============================================================================
# route.tcl
# Slice routing resources, route gate and trunk report
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Room kept on each layer for the detailed router. M2 and M3 carry the pin
# access under the dense rows, so they keep the most.
set layer_adjustments {
  M2 0.45
  M3 0.30
  M4 0.20
  M5 0.15
  M6 0.15
}

# Detailed routing starts only from a global route with no overflow and a
# worst setup slack at the slow corner no worse than this (ps).
set route_wns_floor -25

# ----------------------------------------------------------------------------
# Trunk report
# ----------------------------------------------------------------------------

# Wire below the trunk layers counts as pin access when it lies within this
# distance (um) of a pin of its own net.
set pin_access_reach 1.0
