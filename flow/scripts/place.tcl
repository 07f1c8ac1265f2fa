# ============================================================================
# place.tcl
# Repair, legal placement and placed timing
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/checks.tcl

read_db $results_dir/3_1_gpl.odb
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/place.tcl
read_constraints
set_wire_models
set_flow_dont_use

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length $max_wire_length
if { $repair_setup } {
  repair_timing -setup -setup_margin 0 -skip_pin_swap
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
global_connect

check_legal_placement $reports_dir/3_2_check_placement.rpt
check_supplies
estimate_parasitics -placement
check_constrained

write_stage 3_2_place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/report_place.tcl
source $::env(PROJECT_ROOT)/flow/scripts/save_image.tcl
