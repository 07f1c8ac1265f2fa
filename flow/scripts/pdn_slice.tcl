# ============================================================================
# pdn_slice.tcl
# Slice power grid, rails to M6 straps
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
# Standard cell grid
# ----------------------------------------------------------------------------

# M6 straps are the slice's supply pins, which the top's mesh lands on.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The M5 straps run on over each macro and land on its M4 supply bars. Each
# master gets a grid of its own, found by query.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } { dict set masters [$master getName] 1 }
}
foreach master [dict keys $masters] {
  define_pdn_grid -name macro_$master -voltage_domains CORE -macro -cells $master \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid macro_$master -layers {M4 M5}
}

pdngen

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_supplies
write_stage 2_2_pdn
