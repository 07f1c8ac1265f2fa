# ============================================================================
# global_place.tcl
# Timing-driven global placement and scan stitching
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/checks.tcl

read_db $results_dir/2_3_scan.odb
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/place.tcl
read_constraints
set_wire_models
set_flow_dont_use

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

global_connect
check_macros
check_supplies 0
check_constrained
write_stage 3_1_gpl
