# ============================================================================
# trunk_route.tcl
# Trunk nets' guides on the trunk layers, between global and detailed route
# ============================================================================

# The global router holds a clock net above the leaves to the clock layers
# (set_routing_layers -clock M6-M7), yet in the full route it puts about
# 1,900 um of the top's trunk nets' guides on M4 and M5, 100 nets of
# which carry no register clock pin; routed alone with the signal layers
# M2-M7 they still stray (917 um), and routed alone with M6 and M7 as the
# only layers they stay there (2.5 um) with no overflow (the trunk record,
# section 8). The detailed router follows the guides' layers, so the
# strayed trunk nets get the guides of a route on the trunk layers alone.
#
# The step runs in two sessions. TRUNK_STEP=plan reads the global route's
# database, keeps the trunk nets and special nets only, routes them on
# the trunk layers, and writes the strayed nets' new guides to a file;
# that database is thrown away. TRUNK_STEP=apply reads the global route's
# database again, puts those guides in place of the nets' old ones, and
# writes 5_1_trunk.odb, which the detailed route reads. The detailed
# route keeps the signal layers down to M2, so that it climbs from each
# buffer's M1 pin to the trunk's guide (with M6 as the lowest layer it
# could not, DRT-0255, the trunk record, section 2).

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/checks.tcl
source $::env(PROJECT_ROOT)/flow/scripts/trunk.tcl

read_db $results_dir/5_1_grt.odb
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/cts.tcl
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/route.tcl

set step       $::env(TRUNK_STEP)
set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set dbu        [$tech getDbUnitsPerMicron]
set level      [trunk_level $trunk_layers]
set guide_file $results_dir/5_1_trunk_guides.txt

# Guide length below the trunk layers beyond one gcell: the gcell at a
# pin is the via stack down to the pin (as in the clock route check).
proc guide_below {net level dbu} {
  set below 0.0
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getRoutingLevel] >= $level } { continue }
    set box [$guide getBox]
    set width  [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    set below [expr {$below + max($width, $height) - min($width, $height)}]
  }
  return $below
}

proc trunk_guide_summary {block nets level dbu label} {
  set total 0.0
  set count 0
  foreach net $nets {
    set below [guide_below $net $level $dbu]
    if { $below > 0 } { incr count }
    set total [expr {$total + $below}]
  }
  puts [format "%s: %d trunk nets, %d with guide below the trunk layers, %.1f um" \
    $label [llength $nets] $count $total]
  return [list $count $total]
}

set nets [trunk_nets $block]
if { [llength $nets] == 0 } { flow_fail "no trunk net found" }
set guide_count 0
foreach net $nets { incr guide_count [llength [$net getGuides]] }
if { $guide_count == 0 } { flow_fail "5_1_grt.odb holds no guides on its trunk nets" }

if { $step eq "plan" } {
  # --------------------------------------------------------------------------
  # Route of the trunk nets alone on the trunk layers
  # --------------------------------------------------------------------------

  set strayed {}
  set names {}
  foreach net $nets {
    lappend names [$net getName]
    if { [guide_below $net $level $dbu] > 0 } { lappend strayed [$net getName] }
  }
  trunk_guide_summary $block $nets $level $dbu "global route"

  set out [open $guide_file w]
  close $out
  if { [llength $strayed] == 0 } {
    puts "no trunk net strays below [lindex $trunk_layers 0]"
    exit
  }

  # Every other net leaves this throwaway copy, so that the router plans
  # only the trunk, on its own layers.
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getName] in $names } { continue }
    odb::dbNet_destroy $net
  }
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] ne "NULL" } { $net setNonDefaultRule NULL }
  }
  set_routing_layers -signal [join $trunk_layers -] -clock [join $trunk_layers -]
  foreach {layer adjustment} $layer_adjustments {
    if { $layer in $trunk_layers } { set_global_routing_layer_adjustment $layer $adjustment }
  }
  global_route -allow_congestion -congestion_iterations $congestion_iterations

  set new_nets {}
  set out [open $guide_file w]
  foreach name $strayed {
    set net [$block findNet $name]
    lappend new_nets $net
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $out [list $name [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
    }
  }
  close $out
  trunk_guide_summary $block $new_nets $level $dbu "trunk-layer route of the strayed nets"
  puts "guides written for [llength $strayed] trunk nets: $guide_file"
  exit
}

if { $step ne "apply" } { flow_fail "TRUNK_STEP is plan or apply, not $step" }

# ----------------------------------------------------------------------------
# New guides in place of the strayed nets' old ones
# ----------------------------------------------------------------------------

if { ![file exists $guide_file] } { flow_fail "no trunk guide file $guide_file" }
lassign [trunk_guide_summary $block $nets $level $dbu "global route"] before_nets before_um
set trunk_guides [dict create]
set in [open $guide_file]
foreach line [split [read $in] "\n"] {
  if { [string trim $line] eq "" } { continue }
  if { [llength $line] != 8 } { flow_fail "unparsed line in $guide_file: $line" }
  dict lappend trunk_guides [lindex $line 0] [lrange $line 1 end]
}
close $in
dict for {name guides} $trunk_guides {
  set net [$block findNet $name]
  if { $net eq "NULL" } { flow_fail "trunk net $name not in 5_1_grt.odb" }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 on_term
    set new_guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $new_guide setIsConnectedToTerm $on_term
  }
}
lassign [trunk_guide_summary $block $nets $level $dbu "trunk guides in place"] after_nets after_um
write_db $results_dir/5_1_trunk.odb

set out [open $reports_dir/5_1_trunk.txt w]
puts $out [format "trunk_nets              %d" [llength $nets]]
puts $out [format "nets_given_guides       %d" [dict size $trunk_guides]]
puts $out [format "guide_below_before_um   %.1f (%d nets)" $before_um $before_nets]
puts $out [format "guide_below_after_um    %.1f (%d nets)" $after_um $after_nets]
close $out
puts [exec cat $reports_dir/5_1_trunk.txt]
