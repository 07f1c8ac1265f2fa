# ============================================================================
# pdn_top.tcl
# Top power grid, strip straps and M8/M9 mesh
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/checks.tcl

read_db $results_dir/2_1_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid and mesh
# ----------------------------------------------------------------------------

# Rails and the M5/M6 straps serve the strips as in a slice. The M8/M9 mesh
# spans the die and its M9 straps are the top's supply pins. The mesh
# reaches M6 through narrow M7 straps, because a via stack from M6 straight
# to M9 is blocked wherever an M8 strap of the other net crosses. Cut
# pitches keep the kit's V6 and V8 spacing.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.600 -pitch 21.6 -offset 5.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.600 -pitch 21.6 -offset 5.000
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# SRAMs take the M5 straps on their M4 supply bars, and each slice takes
# the M7 straps that cross it on its M6 supply pins.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } { dict set masters [$master getName] 1 }
}
foreach master [dict keys $masters] {
  if { $master eq "tmu_slice" } {
    define_pdn_grid -name macro_$master -voltage_domains CORE -macro -cells $master \
      -halo {1.0 1.0 1.0 1.0}
    add_pdn_connect -grid macro_$master -layers {M6 M7} -cut_pitch 0.078
  } else {
    define_pdn_grid -name macro_$master -voltage_domains CORE -macro -cells $master \
      -halo {1.0 1.0 1.0 1.0}
    add_pdn_connect -grid macro_$master -layers {M4 M5}
  }
}

pdngen

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

# M8 and M9 have no resistance in the platform, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_supplies
write_stage 2_2_pdn
