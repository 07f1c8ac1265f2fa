# ============================================================================
# route.tcl
# Top routing resources, route gate and trunk report
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Room kept on each layer for the detailed router. M2 and M3 carry the pin
# access under the strips, and M7 shares its tracks with the mesh's straps.
set layer_adjustments {
  M2 0.45
  M3 0.30
  M4 0.20
  M5 0.15
  M6 0.15
  M7 0.15
}

# Iterations of the router's overflow removal, so that a route that cannot
# converge ends with its congestion report instead of running on.
set congestion_iterations 20

# Detailed routing starts only from a global route with no overflow. The
# placed top misses setup by about 330 ps, a known miss, so the slack
# floor only stops a route that has lost much more than that.
set route_wns_floor -450

# ----------------------------------------------------------------------------
# Trunk report
# ----------------------------------------------------------------------------

# Wire below the trunk layers counts as pin access when it lies within this
# distance (um) of a pin of its own net.
set pin_access_reach 1.0
