# ============================================================================
# floorplan.tcl
# Netlist, outline, macros, pins and taps
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/checks.tcl

read_physical_views
read_verilog $results_dir/1_2_yosys.v
link_design $design_name
read_constraints
set_wire_models

# ----------------------------------------------------------------------------
# Level outline, macros and pins
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/floorplan.tcl

# ----------------------------------------------------------------------------
# Taps and end caps
# ----------------------------------------------------------------------------

# Taps every 25 um keep each cell within the kit's 30 um of one. Rows beside
# a macro start 1.08 um from it unless the level asks for more, which leaves
# room for the pin access.
if { ![info exists tap_halo] } { set tap_halo 1.08 }
set tap_cell TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $vt_list 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tap_halo -halo_width_y $tap_halo

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_macros
report_design_area
write_stage 2_1_floorplan
