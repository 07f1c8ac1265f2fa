# ============================================================================
# clock_tree.tcl
# Top clock tree, macro clock pins and balance
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/checks.tcl
source $::env(PROJECT_ROOT)/flow/scripts/report_stage.tcl

read_db $results_dir/3_2_place.odb
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/place.tcl
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/cts.tcl
read_constraints
set_wire_models
set_flow_dont_use

# Clock buffers of the clock flavour are freed for the tree
if { $clock_vt ne "" } {
  set clock_tag [string map {VT ""} $clock_vt]
  if { [[ord::get_db] findMaster BUFx2_ASAP7_75t_$clock_tag] eq "NULL" } {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${clock_tag}_1x_220121a.lef
  }
}
unset_dont_use [get_lib_cells [lsort -unique [concat $clock_root_buffer $clock_port_buffer \
  $clock_buffers $leaf_buffer $macro_clock_buffer $slice_clock_buffer $clock_buffer_ladder]]]

set_wire_rc -clock -layers $trunk_layers
set_routing_layers -signal $signal_layers -clock [join $trunk_layers -]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/balance_clocks.tcl

# ----------------------------------------------------------------------------
# Slice latency
# ----------------------------------------------------------------------------

# The slice's internal latency is the max_clock_tree_path of its clock pin
# in its timing view, rise and fall averaged. The estimated view was
# written with ideal clocks: its arcs carry no internal latency and its
# clock tree path is the unbuffered clock net, so its latency counts as
# zero and the slices line up with the top's registers.
set slice_view ""
foreach lib $::env(MACRO_LIBS) {
  if { [string match tmu_slice*.lib [file tail $lib]] } { set slice_view $lib }
}
set slice_latency 0.0
if { $slice_view ne "" } {
  set view_file [open $slice_view]
  set view_text [read $view_file]
  close $view_file
  if { ![string match "*estimate*" [lindex [split $view_text "\n"] 0]] } {
    set tree_path [regexp -inline {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\);} $view_text]
    if { [llength $tree_path] != 3 } { flow_fail "no max_clock_tree_path on the clock pin of $slice_view" }
    set slice_latency [expr {([lindex $tree_path 1] + [lindex $tree_path 2]) / 2.0}]
    if { [regexp {time_unit\s*:\s*"1ns"} $view_text] } { set slice_latency [expr {$slice_latency * 1000}] }
  }
}
puts [format "slice timing view %s, internal latency %.1f ps" $slice_view $slice_latency]

set macro_latency [dict create tmu_slice $slice_latency]
set macro_buffers [dict create tmu_slice [[ord::get_db] findMaster $slice_clock_buffer]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && ![dict exists $macro_latency [$master getName]] } {
    dict set macro_latency [$master getName] 0.0
    dict set macro_buffers [$master getName] [[ord::get_db] findMaster $macro_clock_buffer]
  }
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs and slices a macro tree of their
# own, clocked well apart from the registers that they talk to. Their
# clock pins leave the net here and join the register tree after it is
# built, at a point early enough for their own latency.
set off_tree_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    set lib_pin [lindex [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]] 0]
    if { $lib_pin ne "" && [get_property $lib_pin is_clock] } {
      lappend off_tree_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $off_tree_pins]"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The builder's own latency balance is left off. It overshot here (mean
# insertion 894 ps against 544), and the balance below does the work.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -sink_clustering_buffer $leaf_buffer \
  -no_insertion_delay {*}$tree_options

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# The root buffer stands at the middle of its sinks, far from the port. A
# buffer at the port drives that wire, so the outside driver sees one input
# and the root keeps a sharp edge.
estimate_parasitics -placement
set core [$block getCoreArea]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    if { $bterm eq "NULL" } { continue }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    set port_name [get_full_name $port]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $clock_port_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_port_$port_name -net_name clknet_port_$port_name

    # Repeaters of the clock flavour, evenly spaced from the port buffer to
    # the root, inserted from the root's end so that each drives the next.
    # The resizer's own clock net repair used LVT buffers and also split
    # the gated subtrees (653 to 711 ps of insertion).
    set port_buffer [lindex [get_cells clkbuf_port_${port_name}*] 0]
    set port_net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction==output"]]
    set loads [get_pins -quiet -of_objects $port_net -filter "direction==input"]
    if { [llength $loads] != 1 } { continue }
    lassign [pin_centre [lindex [sta::sta_to_db_pin [lindex $loads 0]] 0]] root_x root_y
    set length [expr {(abs($root_x - $x) + abs($root_y - $y)) / double($dbu)}]
    set repeaters [expr {int($length / $clock_port_wire)}]
    for {set k $repeaters} {$k >= 1} {incr k -1} {
      set fraction [expr {double($k) / ($repeaters + 1)}]
      set net_name [get_full_name [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction==output"]]]
      insert_buffer -net $net_name -buffer_cell $clock_port_buffer \
        -location [list [expr {($x + ($root_x - $x) * $fraction) / $dbu}] [expr {($y + ($root_y - $y) * $fraction) / $dbu}]] \
        -buffer_name clkbuf_port_${port_name}_$k -net_name clknet_port_${port_name}_$k
    }
    puts [format "clock port %s: %.1f um to the root, %d repeaters" $port_name $length $repeaters]
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

set clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The tree builder does not see the 40 ps clock slew limit. A tree buffer
# whose loads see a slower edge is sized up along the ladder.
proc clock_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } { set worst $slew }
  }
  return $worst
}

proc size_clock_buffers {ladder target} {
  for {set pass 0} {$pass < 3} {incr pass} {
    set resized 0
    foreach inst [get_cells -quiet {clkbuf* delaybuf*}] {
      set master [get_property $inst ref_name]
      set step [lsearch $ladder $master]
      if { $step < 0 || $step == [llength $ladder] - 1 } { continue }
      set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
      if { [clock_net_slew $net] > $target } {
        replace_cell $inst [lindex $ladder [expr {$step + 1}]]
        incr resized
      }
    }
    estimate_parasitics -placement
    puts "clock slew pass $pass: $resized tree buffers sized up"
    if { $resized == 0 } { break }
  }
}

size_clock_buffers $clock_buffer_ladder $clock_slew_target

# ----------------------------------------------------------------------------
# Macro clock pins and balance
# ----------------------------------------------------------------------------

hang_macro_pins $off_tree_pins $macro_latency $macro_buffers
size_clock_buffers $clock_buffer_ladder $clock_slew_target

# Delay cells are otherwise kept for hold repair.
unset_dont_use [get_lib_cells [dict keys $clock_delay_cells]]
for {set pass 0} {$pass < $balance_passes} {incr pass} {
  set added 0
  foreach clock {core_clk fabric_clk} {
    incr added [balance_clock $clock $macro_latency $balance_tolerance]
  }
  estimate_parasitics -placement
  puts "balance pass $pass: $added delay cells"
  if { $added == 0 } { break }
}
set_dont_use [get_lib_cells [dict keys $clock_delay_cells]]
detailed_placement
estimate_parasitics -placement

write_stage 4_0_tree
set_derate_role slow
report_stage 4_0_tree
source $::env(PROJECT_ROOT)/flow/$::env(LEVEL)/report_clocks.tcl
report_clock_domains 4_0_tree
