# ============================================================================
# checks.tcl
# Stage checks that stop the flow
# ============================================================================

proc flow_fail {message} {
  puts "FLOW-ERROR $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and other setup holes
# ----------------------------------------------------------------------------

proc check_constrained {} {
  tee -variable setup_log [list check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
  set problems [regexp -all -inline -line {^Warning:.*$} $setup_log]
  if { [llength $problems] > 0 } {
    flow_fail "check_setup: [join $problems {; }]"
  }
}

# ----------------------------------------------------------------------------
# Macro legality: inside the core, on the grid, no overlap
# ----------------------------------------------------------------------------

proc check_macros {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set grid  [$tech getManufacturingGrid]
  set core  [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    set name [$inst getName]
    if { ![$inst isFixed] } { flow_fail "macro $name is not fixed" }
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    if { $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] } {
      flow_fail "macro $name lies outside the core"
    }
    if { [expr {$x0 % $grid}] != 0 || [expr {$y0 % $grid}] != 0 } {
      flow_fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if { $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1 } {
        flow_fail "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  puts "macros legal: [llength $boxes]"
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

proc check_supplies {{grid_built 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ne "POWER" && $type ne "GROUND" } { continue }
      if { [$iterm getNet] eq "NULL" } {
        puts "FLOW-ERROR supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
        incr open
      }
    }
  }
  if { $open > 0 } { flow_fail "$open supply pins unconnected" }
  if { $grid_built } {
    foreach net {VDD VSS} {
      if { [catch { check_power_grid -net $net } result] || $result == 0 } {
        flow_fail "power grid check failed on $net"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Legal cell placement
# ----------------------------------------------------------------------------

proc check_legal_placement {report} {
  if { [catch { check_placement -verbose -report_file_name $report } message] } {
    flow_fail "check_placement: $message"
  }
  check_macros
}
