# ============================================================================
# detail_route.tcl
# Detailed route, antenna check and routed timing
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/checks.tcl
source $::env(PROJECT_ROOT)/flow/scripts/report_stage.tcl

read_db $results_dir/5_1_grt.odb
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/cts.tcl
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/route.tcl
set clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]

if { ![grt::have_routes] } { flow_fail "no global route in 5_1_grt.odb" }

# ----------------------------------------------------------------------------
# Port pins on tracks
# ----------------------------------------------------------------------------

# A port pin whose centre lies off its layer's tracks leaves the router
# without a clean access to it (DRT-0422, then DRT-0206 in post-processing),
# and a pin that reaches past the die fails the sign-off. Such a pin is
# moved to the nearest track along its edge and wholly inside the die.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set moves {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      if { $grid eq "NULL" } { continue }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if { [$layer getDirection] eq "VERTICAL" } {
        set tracks [$grid getGridX]
        set centre $x
      } else {
        set tracks [$grid getGridY]
        set centre $y
      }
      set half_x [expr {[$box getDX] / 2}]
      set half_y [expr {[$box getDY] / 2}]
      set inside [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax]
                        && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
      if { $inside && [lsearch -exact -integer $tracks $centre] >= 0 } { continue }
      set nearest [lindex $tracks 0]
      foreach track $tracks {
        if { abs($track - $centre) < abs($nearest - $centre) } { set nearest $track }
      }
      if { [$layer getDirection] eq "VERTICAL" } { set x $nearest } else { set y $nearest }
      set x [expr {min(max($x, [$die xMin] + $half_x), [$die xMax] - $half_x)}]
      set y [expr {min(max($y, [$die yMin] + $half_y), [$die yMax] - $half_y)}]
      lappend moves [list [$bterm getName] [$layer getName] \
        [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]] \
        [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    }
  }
}
foreach move $moves {
  lassign $move name layer size location
  puts "port $name moved onto the $layer track at $location"
  place_pin -pin_name $name -layer $layer -pin_size $size -location $location
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports_dir/5_2_route_drc.rpt \
  -output_maze $reports_dir/5_2_maze.log \
  -drc_report_iter_step 10 -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF holds no antenna rules, so the check runs and
# finds nothing to hold the nets to. The count is still recorded.
set antenna_nets [check_antennas -report_file $reports_dir/5_2_antenna.rpt]
puts "antenna violations: $antenna_nets"

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

set drc_markers 0
if { [file exists $reports_dir/5_2_route_drc.rpt] } {
  set drc_markers [regexp -all -line {^\s*violation type} [exec cat $reports_dir/5_2_route_drc.rpt]]
}
puts "router violations: $drc_markers"
if { ![design_is_routed] } { flow_fail "nets left unrouted" }

write_stage 5_2_route

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_routed $results_dir/5_2_route.spef
set_derate_role slow
report_stage 5_2_route_slow
set_derate_role both
report_stage 5_2_route

set out [open $reports_dir/5_2_route_summary.txt a]
puts $out [format "%-18s %s" router_markers $drc_markers]
puts $out [format "%-18s %s" antenna_nets $antenna_nets]
close $out
