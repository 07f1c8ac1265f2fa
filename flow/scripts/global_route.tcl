# ============================================================================
# global_route.tcl
# Global route, repair on routed parasitics, route gate
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/checks.tcl
source $::env(PROJECT_ROOT)/flow/scripts/report_stage.tcl

read_db $results_dir/4_1_cts.odb
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/place.tcl
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/cts.tcl
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/route.tcl
set clock_tree_built 1
read_constraints
set_wire_models
set_wire_rc -clock -layers $trunk_layers
set_flow_dont_use

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Overflow of a routing pass
# ----------------------------------------------------------------------------

# The router's table ends with a Total row whose last column is the
# overflow summed over the layers. Where the log does not reach Tcl, the
# congestion report, which the router writes only for congested edges,
# gives the count of those edges instead.
proc route_overflow {command report} {
  file delete -force $report
  tee -variable route_log [concat $command [list -congestion_report_file $report]]
  set overflow ""
  foreach line [split $route_log "\n"] {
    if { [regexp {^\s*Total\s.*?([0-9]+)\s*$} $line -> total] } { set overflow $total }
  }
  if { $overflow eq "" } {
    set overflow 0
    if { [file exists $report] } {
      set overflow [regexp -all -line {violation type} [exec cat $report]]
    }
  }
  return $overflow
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access
set overflow [route_overflow {global_route -allow_congestion} $reports_dir/5_1_congestion.rpt]
puts "global route overflow: $overflow"
if { $overflow > 0 } {
  write_stage 5_1_grt_failed
  flow_fail "global route overflow $overflow, see $reports_dir/5_1_congestion.rpt"
}

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 5_0_grt

# Slew is repaired here with the level's margin (percent), since the ECO
# stage of a level that meets timing makes no edit, and extracted wires
# are slower than global-route estimates.
if { ![info exists grt_slew_margin] } { set grt_slew_margin 0 }
repair_design_free -max_wire_length $max_wire_length -slew_margin $grt_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
set_derate_role slow
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set_derate_role both
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_dont_use [get_lib_cells $hold_cells]

global_route -start_incremental
detailed_placement
set overflow [route_overflow {global_route -end_incremental} $reports_dir/5_1_congestion_repaired.rpt]

global_connect
check_legal_placement $reports_dir/5_1_check_placement.rpt
check_supplies
estimate_parasitics -global_routing
check_constrained

# ----------------------------------------------------------------------------
# Reports and gate
# ----------------------------------------------------------------------------

set_derate_role slow
lassign [report_stage 5_1_grt_slow] setup_wns
set_derate_role both
lassign [report_stage 5_1_grt] both_wns hold_wns

set gate [open $reports_dir/5_1_grt_gate.txt w]
puts $gate [format "overflow      %s" $overflow]
puts $gate [format "setup_wns_ps  %.1f" $setup_wns]
puts $gate [format "hold_wns_ps   %.1f" $hold_wns]
close $gate

# A route that misses either bar is kept for inspection under its own name
if { $overflow > 0 } {
  write_stage 5_1_grt_failed
  flow_fail "overflow $overflow after repair"
}
if { $setup_wns < $route_wns_floor } {
  write_stage 5_1_grt_failed
  flow_fail [format "setup slack %.1f ps at global route is below %s ps" $setup_wns $route_wns_floor]
}

write_stage 5_1_grt
