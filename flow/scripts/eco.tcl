# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/checks.tcl
source $::env(PROJECT_ROOT)/flow/scripts/report_stage.tcl

read_db $results_dir/5_2_route.odb
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/place.tcl
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/cts.tcl
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/route.tcl
set clock_tree_built 1
read_constraints
set_wire_models
set_wire_rc -clock -layers $trunk_layers
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Routed parasitics of the stage before
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/5_2_route.spef
}

# ----------------------------------------------------------------------------
# Connections before the edit
# ----------------------------------------------------------------------------

# Each net's pins and their cells' places, so that every net that an edit
# touches can be found afterwards.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set block [ord::get_db_block]
set before [net_signatures]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set_derate_role slow
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set_derate_role both
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "before the ECO: setup %.1f ps (slow), hold %.1f ps" $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that legalisation moves only new and
# resized ones.
global_route -start_incremental

# Slew, capacitance and fanout on data nets, then clock buffers whose loads
# see more than the clock slew target on routed parasitics. A level may
# leave both to sign-off's electrical check (eco_repair_design 0), since
# every edit costs a reroute.
if { ![info exists eco_repair_design] } { set eco_repair_design 1 }
if { $eco_repair_design } {
  repair_design_free -max_wire_length $max_wire_length
}

set resized 0
foreach inst [expr {$eco_repair_design ? [get_cells -quiet {clkbuf* delaybuf*}] : {}}] {
  set master [get_property $inst ref_name]
  set step [lsearch $clock_buffer_ladder $master]
  if { $step < 0 || $step == [llength $clock_buffer_ladder] - 1 } { continue }
  set output [get_pins -of_objects $inst -filter "direction==output"]
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } { set worst $slew }
  }
  if { $worst > $clock_slew_target } {
    replace_cell $inst [lindex $clock_buffer_ladder [expr {$step + 1}]]
    incr resized
  }
}
puts "clock buffers sized up: $resized"

# Setup is repaired to the level's ECO margin, and hold repair may not
# take setup below it, since the reroute of the touched nets costs setup
# again (R5 lost 20 ps to hold repair with no setup margin).
if { ![info exists eco_setup_margin] } { set eco_setup_margin 0 }
if { ![info exists eco_hold_margin] } { set eco_hold_margin $hold_margin }
set_derate_role slow
if { $setup_before < $eco_setup_margin } {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
}
# Hold is held to the level's margin on the extracted parasitics, since
# this is the last repair before sign-off.
set_derate_role both
if { $hold_before < $eco_hold_margin } {
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  set_dont_use [get_lib_cells $hold_cells]
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
       && [dict get $masters_before $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------

set after [net_signatures]
set touched {}
dict for {name pins} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
    lappend touched $name
  }
}
puts "nets touched by the ECO: [llength $touched]"
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
}

global_route -end_incremental -congestion_report_file $reports_dir/5_3_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Strayed trunk nets
# ----------------------------------------------------------------------------

# Trunk nets with wire below the trunk layers lose their wires and take the
# guides of a global route on the trunk layers alone (trunk_guides.tcl), so
# the detailed router routes them again on M5 and M6.
# A level may leave its trunks as routed (eco_trunk_guides 0): the slice's
# trunk nets rerouted on their guides ended beside the rails with 89 M1 and
# M2 spacing markers that no further route removed (R5, R6).
if { ![info exists eco_trunk_guides] } { set eco_trunk_guides 1 }
set guide_file $results_dir/5_3_trunk_guides.txt
set trunk_guides [dict create]
if { $eco_trunk_guides && [file exists $guide_file] } {
  set in [open $guide_file]
  foreach line [split [read $in] "\n"] {
    if { [llength $line] == 8 } { dict lappend trunk_guides [lindex $line 0] [lrange $line 1 end] }
  }
  close $in
}
set tech [ord::get_db_tech]
dict for {name guides} $trunk_guides {
  set net [$block findNet $name]
  if { $net eq "NULL" } { continue }
  if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 on_term
    set new_guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $new_guide setIsConnectedToTerm $on_term
  }
}
puts "trunk nets given trunk-layer guides: [dict size $trunk_guides]"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# With no net touched the routed wires stand as they are. The router can
# stop on a pin without an access point (DRT-1231) on a net that the edit
# did not touch. That instance's nets lose their wires too, and the route
# runs once more.
if { [llength $touched] > 0 || [dict size $trunk_guides] > 0 } {
  for {set attempt 1} {1} {incr attempt} {
    if { ![catch { detailed_route -output_drc $reports_dir/5_3_eco_drc.rpt -verbose 1 } message] } { break }
    puts "detailed route stopped: $message"
    if { $attempt == 3 } { flow_fail "detailed route after the ECO: $message" }
    set blocked [regexp -all -inline {[^ ]+/[^ ]+} $message]
    # The router's error names the pin only in the log, not in the Tcl
    # result, so the stage's log is read for it.
    set stage_log $build_dir/logs/5_3_eco.log
    if { [llength $blocked] == 0 && [file exists $stage_log] } {
      flush stdout
      foreach {- pin_name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} \
                             [exec cat $stage_log]] {
        lappend blocked $pin_name
      }
    }
    set rerouted 0
    foreach pin_name [lsort -unique $blocked] {
      set inst [$block findInst [file dirname $pin_name]]
      if { $inst eq "NULL" } { set inst [$block findInst [string map {\\ ""} [file dirname $pin_name]]] }
      if { $inst eq "NULL" } { continue }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" } { continue }
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    if { $rerouted == 0 } { flow_fail "detailed route after the ECO: $message" }
    puts "wires removed from $rerouted nets at the blocked pins, routing again"
  }
} else {
  puts "no net touched, detailed route not run"
}

# A route that ends with markers runs once more from its own wires, which
# reroutes only the nets at the markers (R5 ended with 85 after its retry).
proc eco_markers {report} {
  if { ![file exists $report] } { return 0 }
  return [regexp -all -line {^\s*violation type} [exec cat $report]]
}
set drc_markers [eco_markers $reports_dir/5_3_eco_drc.rpt]
if { $drc_markers > 0 } {
  puts "detailed route left $drc_markers markers, routing again"
  file rename -force $reports_dir/5_3_eco_drc.rpt $reports_dir/5_3_eco_drc_first.rpt
  detailed_route -output_drc $reports_dir/5_3_eco_drc.rpt -verbose 1
  set drc_markers [eco_markers $reports_dir/5_3_eco_drc.rpt]
}
if { ![design_is_routed] } { flow_fail "nets left unrouted after the ECO" }
global_connect
check_legal_placement $reports_dir/5_3_check_placement.rpt

write_stage 5_3_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_routed $results_dir/5_3_eco.spef
set_derate_role slow
report_stage 5_3_eco_slow
set_derate_role both
report_stage 5_3_eco

set out [open $reports_dir/5_3_eco_summary.txt a]
puts $out [format "%-18s %s" touched_nets [llength $touched]]
puts $out [format "%-18s %s" trunk_nets_rerouted [dict size $trunk_guides]]
puts $out [format "%-18s %.1f" setup_before_ps $setup_before]
puts $out [format "%-18s %.1f" hold_before_ps $hold_before]
puts $out [format "%-18s %s" router_markers $drc_markers]
close $out
