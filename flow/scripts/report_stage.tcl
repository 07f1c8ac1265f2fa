# ============================================================================
# report_stage.tcl
# Timing, clock and area figures of a stage
# ============================================================================

# Derates of one corner role (slow, fast or both) over the constraints as
# read. Each set starts from the sign-off OCV values, so a later call
# replaces the earlier one.
proc set_derate_role {role} {
  set ::SIGNOFF_ROLE $role
  source $::env(PROJECT_ROOT)/flow/constraints/longlife.tcl
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so each corner reads the same
# SPEF. Extraction replaces the router's patches, so a stage is saved first.
proc extract_routed {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals at the registers
# ----------------------------------------------------------------------------

# Earliest, latest and mean arrival of the named clock at its registers, in
# ps, at one corner. Clock gates and macros are not counted as sinks.
proc clock_arrivals {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    if { [dict exists $corners $corner] } { lappend times [dict get $corners $corner] }
  }
  if { [llength $times] == 0 } { return {0 0 0 0} }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$mean * 1e12}] [llength $times]]
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

proc report_stage {stage} {
  global reports_dir design_name

  set timing_report $reports_dir/${stage}_timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 1 > $timing_report
  report_checks -path_delay min -scenes fast -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 1 >> $timing_report
  report_clock_skew -setup -scenes slow -digits 1 > $reports_dir/${stage}_skew.rpt
  report_clock_skew -hold -scenes fast -digits 1 >> $reports_dir/${stage}_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports_dir/${stage}_electrical.rpt

  set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e12}]
  set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e12}]

  # Clock pin slew, the worst of every register and macro clock pin
  set clock_slew 0.0
  set clock_slews {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" } { continue }
    lappend clock_slews [list [get_full_name $pin] $slew]
    if { $slew > $clock_slew } { set clock_slew $slew }
  }
  set out [open $reports_dir/${stage}_clock_slew.rpt w]
  foreach entry [lrange [lsort -real -decreasing -index 1 $clock_slews] 0 49] {
    puts $out [format "%-60s %6.1f" {*}$entry]
  }
  close $out
  set slew_violations [regexp -all -line {\(VIOLATED\)} [exec cat $reports_dir/${stage}_electrical.rpt]]

  lassign [clock_arrivals core_clk slow] slow_low slow_high slow_mean sinks
  lassign [clock_arrivals core_clk fast] fast_low fast_high fast_mean

  # Cells and buffers
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set clock_buffers 0
  set hold_buffers 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } { continue }
    set name [$master getName]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } { continue }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if { [string match clkbuf* [$inst getName]] } { incr clock_buffers }
    if { [string match hold* [$inst getName]] } {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
  }

  set summary_file $reports_dir/${stage}_summary.txt
  set out [open $summary_file w]
  foreach {label value} [list \
      design             $design_name \
      stage              $stage \
      setup_wns_ps       [format "%.1f" $setup_wns] \
      setup_tns_ps       [format "%.1f" $setup_tns] \
      hold_wns_ps        [format "%.1f" $hold_wns] \
      hold_tns_ps        [format "%.1f" $hold_tns] \
      clock_sinks        $sinks \
      insertion_slow_ps  [format "%.1f to %.1f (mean %.1f)" $slow_low $slow_high $slow_mean] \
      insertion_fast_ps  [format "%.1f to %.1f (mean %.1f)" $fast_low $fast_high $fast_mean] \
      arrival_spread_ps  [format "%.1f" [expr {$slow_high - $slow_low}]] \
      clock_pin_slew_ps  [format "%.1f" $clock_slew] \
      slew_cap_fanout    "$slew_violations violations" \
      cells              $cells \
      cell_area_um2      [format "%.1f" $cell_area] \
      clock_buffers      $clock_buffers \
      hold_buffers       [format "%d (%.1f um2, %.1f%% of cell area)" $hold_buffers $hold_area \
                            [expr {100.0 * $hold_area / $cell_area}]]] {
    puts $out [format "%-18s %s" $label $value]
  }
  close $out
  puts [exec cat $summary_file]
  return [list $setup_wns $hold_wns]
}
