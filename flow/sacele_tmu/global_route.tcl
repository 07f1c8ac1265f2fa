# ============================================================================
# global_route.tcl
# Top global route, repair on routed parasitics, route gate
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

# Both slice abstracts, the estimate and the slice's own, have their
# signal pins cut out of the obstruction (abstract_pins.py), so pin access
# needs no help here.

# The tree's root nets carry a non-default rule (double spacing). Under
# congestion the router disabled those rules a few nets a round, with five
# more iterations each time, and ran for over half an hour (T21). The rules
# are taken off before the route: the trunks stay on M6 and M7.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules taken off $ndr_nets nets"

pin_access
set overflow [route_overflow [list global_route -allow_congestion -congestion_iterations $congestion_iterations] \
  $reports_dir/5_1_congestion.rpt]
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

repair_design_free -max_wire_length $max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
set_derate_role slow
repair_timing -setup -setup_margin $grt_setup_margin -skip_pin_swap {*}$grt_setup_repair_options
set_derate_role both

# Hold is repaired on the global route's parasitics written out and read
# back as SPEF, under the fast corner's derates alone, as sign-off reads
# it. Repaired with the router's parasitics live, every edit was routed
# again globally and the repair ran over 30 minutes without ending a
# pass (T31, T32, and again on T40's tree with 1,597 endpoints); on read
# parasitics, as in the ECO stage, new nets take placement estimates and
# are routed once afterwards (T44: 1,444 endpoints, 1,356 buffers, hold
# -41.4 to -9.0 ps in minutes). The fast corner's derates leave out the
# slow corner's ageing derate, so the setup that the repair keeps is read
# about 50 ps too kindly at the slow corner (T44: setup repaired to +10
# ps, then -42.4 ps after a hold buffer on a clock gate's enable); the
# repair keeps a setup margin of that size.
if { $hold_repair && $grt_hold_repair } {
  set estimate_spef $results_dir/5_1_grt_estimate.spef
  estimate_parasitics -global_routing -spef_file $estimate_spef
  estimate_parasitics -placement
  # The estimate is written one file a corner, named after the corner.
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $estimate_spef]_$corner.spef
  }
  global_route -start_incremental -allow_congestion
  set_derate_role fast
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $grt_hold_margin -setup_margin $grt_hold_setup_margin
  set_dont_use [get_lib_cells $hold_cells]
  set_derate_role both
  detailed_placement
  global_route -end_incremental -allow_congestion
}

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
