# ============================================================================
# cts_repair.tcl
# Timing repair and legal placement after the top clock tree
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/checks.tcl
source $::env(PROJECT_ROOT)/flow/scripts/report_stage.tcl

read_db $results_dir/4_0_tree.odb
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/place.tcl
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/cts.tcl
set clock_tree_built 1
read_constraints
set_wire_models
set_flow_dont_use
set_wire_rc -clock -layers $trunk_layers
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/report_clocks.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired under the slow corner's derates alone, and hold under
# the fast corner's alone, as sign-off reads each of them.
repair_design_free -max_wire_length $max_wire_length
set_derate_role slow
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap {*}$setup_repair_options
set_derate_role fast
if { $hold_repair } {
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
  set_dont_use [get_lib_cells $hold_cells]
}
repair_design_free -max_wire_length $max_wire_length

detailed_placement
optimize_mirroring
global_connect
check_legal_placement $reports_dir/4_1_check_placement.rpt
check_supplies
estimate_parasitics -placement
check_constrained

write_stage 4_1_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_derate_role slow
report_stage 4_1_cts_slow
set_derate_role both
report_stage 4_1_cts
report_clock_domains 4_1_cts
