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

# Synthesis gives each constant one tie cell for the whole level, and a
# tie net is under case analysis, which repair_design leaves alone: T36's
# one TIELO drove ten pins over 132 x 331 um (583 ps of slew at the slow
# corner). Each load gets a tie cell of its own beside it, placed here,
# after global placement, where legalisation moves it to a row (placed at
# the floorplan, the ties of macro pins stood inside the macros, off the
# grid).
set vt_suffix [dict get {RVT R LVT L SLVT SL} [lindex $vt_list 0]]
foreach {cell port} {TIELOx1 L TIEHIx1 H} {
  set lib_cell [lindex [get_lib_cells ${cell}_ASAP7_75t_$vt_suffix] 0]
  set lib_name [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 0 $lib_name/${cell}_ASAP7_75t_$vt_suffix/$port
}

estimate_parasitics -placement

# buffer_ports, like repair_design, passes over an input under case
# analysis: the scan enable's and test mode's case is lifted for both
# (repair_design_free in setup.tcl).
set held_ports [get_ports -quiet {scan_en test_mode}]
if { [llength $held_ports] > 0 } { unset_case_analysis $held_ports }
buffer_ports
repair_design_free -max_wire_length $max_wire_length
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
