# ============================================================================
# report_place.tcl
# Placed timing, area and cell mix
# ============================================================================

set timing_report $reports_dir/3_2_place_timing.rpt
set summary_file  $reports_dir/3_2_place_summary.txt

# ----------------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 5 \
  -fields {slew capacitance fanout} -digits 1 > $timing_report
report_checks -path_delay max -scenes slow -group_path_count 1000 \
  -endpoint_path_count 1 -format end -digits 1 > $reports_dir/3_2_place_endpoints.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $timing_report

# Worst endpoints grouped by register name, indices dropped, so that each
# pipeline stage shows once with its worst slack and its count.
set groups [dict create]
set source [open $reports_dir/3_2_place_endpoints.rpt]
while { [gets $source line] >= 0 } {
  if { ![regexp {^(\S+)/\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack] } {
    if { ![regexp {^(\S+) \(output\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack] } { continue }
  }
  regsub -all {\[[0-9]+\]} $endpoint {[*]} group
  regsub {\$_[A-Z0-9_]+$} $group {} group
  if { ![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0] } {
    dict set groups $group [list $slack [expr {[dict exists $groups $group] ? [lindex [dict get $groups $group] 1] + 1 : 1}]]
  } else {
    dict set groups $group [list [lindex [dict get $groups $group] 0] [expr {[lindex [dict get $groups $group] 1] + 1}]]
  }
}
close $source
set stages [open $reports_dir/3_2_place_stages.txt w]
puts $stages [format "%-9s %-6s %s" slack_ps count "endpoint group (slow corner, worst 1000 endpoints)"]
foreach {group entry} [lsort -stride 2 -real -index {1 0} [dict get $groups]] {
  puts $stages [format "%-9s %-6d %s" [lindex $entry 0] [lindex $entry 1] $group]
}
close $stages

set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e12}]

# ----------------------------------------------------------------------------
# Cells, area and threshold voltages
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set taps 0
set tap_area 0.0
set scan_flops 0
set flops 0
set vt_count [dict create]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if { [string match TAPCELL* $name] } {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if { [string match SDFH* $name] } { incr scan_flops }
  if { [regexp {^(SDF|DFF)} $name] } { incr flops }
  regexp {_ASAP7_75t_(\w+)$} $name -> flavour
  dict incr vt_count $flavour
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set out [open $summary_file w]
foreach {label value} [list \
    design          $design_name \
    die_um          [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
    core_area_um2   [format "%.1f" $core_area] \
    cells           $cells \
    flops           $flops \
    scan_flops      $scan_flops \
    taps            $taps \
    macros          $macros \
    cell_area_um2   [format "%.1f" $cell_area] \
    tap_area_um2    [format "%.1f" $tap_area] \
    macro_area_um2  [format "%.1f" $macro_area] \
    utilization_pct [format "%.1f" $utilization] \
    setup_wns_ps    [format "%.1f" $setup_wns] \
    setup_tns_ps    [format "%.1f" $setup_tns] \
    hold_wns_ps     [format "%.1f" $hold_wns]] {
  puts $out [format "%-16s %s" $label $value]
}
dict for {flavour count} $vt_count {
  puts $out [format "%-16s %d (%.1f%%)" vt_$flavour $count [expr {100.0 * $count / $cells}]]
}
close $out
puts [exec cat $summary_file]
