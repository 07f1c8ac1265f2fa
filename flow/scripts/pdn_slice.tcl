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
# A strap pair beside each macro's pin edge. The core's pair nearest a
# macro edge is cut back where it passes within about half a micron of the
# macro, so the rows between the last whole pair and the pin edge hung on
# one strap 5.8 um away; the clock buffers at the descriptor macro's clock
# pin there dropped 0.907% (run R10). A pair 1.2 um outside each pin edge
# feeds the macro's clock buffers directly. A pair is left out where a core
# pair already stands within 0.5 um of it. The pair keeps the core
# pattern's offset on the M5 pitch.
set dbu          [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0      [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set strap_origin [expr {$core_x0 + 0.300}]
set pair_width   [expr {0.12 + 0.072 + 0.12}]
set edge_pairs   {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  # The fakeram pins stand on the master's left edge, the east edge once
  # mirrored about the y axis.
  if { [$inst getOrient] in {MY R180} } {
    set x [expr {[$box xMax] / double($dbu) + 1.2}]
  } else {
    set x [expr {[$box xMin] / double($dbu) - 1.2 - $pair_width}]
  }
  set x [expr {$strap_origin + round(($x - $strap_origin) / 0.048) * 0.048}]
  set phase [expr {fmod($x - $strap_origin, 5.4)}]
  if { $phase < $pair_width + 0.5 || $phase > 5.4 - $pair_width - 0.5 } { continue }
  if { [lsearch -real $edge_pairs $x] >= 0 } { continue }
  lappend edge_pairs $x
  add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [expr {$x - $core_x0}] -number_of_straps 1
}
puts "pdn_slice.tcl: macro edge strap pairs at x = $edge_pairs"
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Each macro gets M5 straps of its own, denser than the core's, that land
# on its M4 supply bars and join the core's M6 straps. At the core's 5.4 um
# pitch one or two straps crossed the 8.36 um count regfile, whose 3 mW then
# dropped 1.36% of the supply in its vias (run R5). Straps every 1.08 um
# over the regfile and the descriptor macro, and every 2.16 um over the way
# macros, whose M5 also carries the lookups, give each M4 bar four to eight
# times the vias. Each master gets a grid of its own, found by query. The
# grid has no halo, so that the core's M5 straps run on up to each macro's
# edge: with a 1 um halo they stopped short of it, and a clock buffer
# beside a way macro dropped 0.91% (R7).
set macro_strap_pitch {
  fakeregfile_64x64 1.08
  fakeram_256x128   1.08
  fakeram_256x64    2.16
}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } { dict set masters [$master getName] 1 }
}
foreach master [dict keys $masters] {
  if { ![dict exists $macro_strap_pitch $master] } {
    error "pdn_slice.tcl: no M5 strap pitch for macro $master"
  }
  define_pdn_grid -name macro_$master -voltage_domains CORE -macro -cells $master \
    -halo {0 0 0 0}
  add_pdn_stripe -grid macro_$master -layer M5 -width 0.12 -spacing 0.072 \
    -pitch [dict get $macro_strap_pitch $master] -offset 0.300
  add_pdn_connect -grid macro_$master -layers {M4 M5}
  add_pdn_connect -grid macro_$master -layers {M5 M6}
}

pdngen

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_supplies
write_stage 2_2_pdn
