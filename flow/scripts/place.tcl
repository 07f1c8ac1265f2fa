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

# repair_design leaves a net under case analysis alone, and the scan
# enable reaches every scan flop. Its case is lifted for the repair and the
# constraints are read again after it.
set held_ports [get_ports -quiet scan_en]
if { [llength $held_ports] > 0 } { unset_case_analysis $held_ports }
repair_design -max_wire_length $max_wire_length
read_constraints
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
