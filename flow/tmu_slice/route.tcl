# ============================================================================
# route.tcl
# Slice routing resources, route gate and trunk report
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Room kept on each layer for the detailed router. M2 and M3 carry the pin
# access under the dense rows, so they keep the most. With 0.45 on M2 and
# 0.15 to 0.2 above, the global route used 39% of M2 and 40% of M3 against
# 11% of M4 and under 9% of M5 and M6, and the detailed router spent most
# of its passes on M2. M2 now keeps more free and M4 to M6 less, so the
# longer nets rise.
set layer_adjustments {
  M2 0.60
  M3 0.30
  M4 0.10
  M5 0.10
  M6 0.10
}

# Detailed routing starts only from a global route with no overflow and a
# worst setup slack at the slow corner no worse than this (ps).
set route_wns_floor -25

# The ECO stage edits only a routed slice that misses setup or hold (ps),
# and then repairs to these margins. Every edit costs a reroute, which on
# this slice left 85 to 114 M1 and M2 spacing markers between root clock
# nets and the rails (R5 to R7), and the reroute took back the setup that
# repair had gained (+8.5 to -13.5 ps in R6).
set eco_setup_margin 0
set eco_hold_margin  0

# Nor does it repair slew on a slice that meets timing: even six touched
# nets took the reroute from +8.5 to -6.2 ps of setup (R8), because the
# detailed router also reroutes the root clock nets beside them.
set eco_repair_design 0

# Slew repair at global route keeps this margin (percent) below the limit:
# without the ECO stage's repair, 21 pins of R9 reached 101.7 ps on
# extracted wires against the 90 ps limit.
set grt_slew_margin 20

# Trunk nets keep the detailed router's wires in the ECO stage: rerouted on
# trunk-layer guides they left 85 to 93 spacing markers against the rails
# (R5, R6). Their wire below M5 stays a listed miss.
set eco_trunk_guides 0

# ----------------------------------------------------------------------------
# Trunk report
# ----------------------------------------------------------------------------

# Wire below the trunk layers counts as pin access when it lies within this
# distance (um) of a pin of its own net.
set pin_access_reach 1.0
