# ============================================================================
# detail_route.tcl
# Detailed route, antenna check and routed timing
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/checks.tcl
source $::env(PROJECT_ROOT)/flow/scripts/report_stage.tcl

# A level may put a step between the global and the detailed route (the
# top's trunk guides, 5_1_trunk.odb); its database is then named here.
set route_input [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "5_1_grt"}]
read_db $results_dir/$route_input.odb
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/cts.tcl
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/route.tcl
set clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]

if { ![grt::have_routes] } { flow_fail "no global route in $route_input.odb" }

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports_dir/5_2_route_drc.rpt \
  -output_maze $reports_dir/5_2_maze.log \
  -drc_report_iter_step 10 -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF holds no antenna rules, so the check runs and
# finds nothing to hold the nets to. The count is still recorded.
set antenna_nets [check_antennas -report_file $reports_dir/5_2_antenna.rpt]
puts "antenna violations: $antenna_nets"

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

set drc_markers 0
if { [file exists $reports_dir/5_2_route_drc.rpt] } {
  set drc_markers [regexp -all -line {^\s*violation type} [exec cat $reports_dir/5_2_route_drc.rpt]]
}
puts "router violations: $drc_markers"
if { ![design_is_routed] } { flow_fail "nets left unrouted" }

write_stage 5_2_route

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_routed $results_dir/5_2_route.spef
set_derate_role slow
report_stage 5_2_route_slow
set_derate_role both
report_stage 5_2_route

set out [open $reports_dir/5_2_route_summary.txt a]
puts $out [format "%-18s %s" router_markers $drc_markers]
puts $out [format "%-18s %s" antenna_nets $antenna_nets]
close $out
