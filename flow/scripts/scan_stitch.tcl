# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

# ----------------------------------------------------------------------------
# Clock domain of a flop
# ----------------------------------------------------------------------------

# Walks from a clock pin back through buffers, inverters and clock gates to
# the port that drives the clock.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if { $net eq "NULL" } { return "" }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } { return [$bterm getName] }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } { set driver $candidate; break }
    }
    if { $driver eq "NULL" } { return "" }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if { $input ne "NULL" } { set next $input; break }
    }
    if { $next eq "NULL" } { return "" }
    set net [$next getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Flops of one domain are cut into equal bands from west to east, one per
# chain. Each band runs south along its west half and back north along its
# east half, so that both ends of a chain are near the north edge.
#
# With a gate bin (scan_gate_bin, um, set by the level), each half is cut
# into strips of that height, and within a strip the chain takes the
# registers of one clock net (a clock gate's, or the free clock's) before
# the next. A hop between registers of different gates crosses branches of
# the tree whose latencies differ, and such hops were most of the top's
# hold misses after routing (T33: 418 of 638 endpoints at the fast corner
# were scan inputs); within a strip the wire stays short. Lists are sorted
# one key after another, since Tcl's sort is stable.
proc order_half {half direction} {
  global scan_gate_bin
  set rows [lsort -real -$direction -index 2 $half]
  if { ![info exists scan_gate_bin] || $scan_gate_bin <= 0 } { return $rows }
  set keyed {}
  foreach row $rows {
    lappend keyed [list [expr {int(floor([lindex $row 2] / $scan_gate_bin))}] [lindex $row 3] $row]
  }
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort -integer -$direction -index 0 $keyed]
  set ordered {}
  foreach item $keyed { lappend ordered [lindex $item 2] }
  return $ordered
}

proc order_chains {flops count} {
  set by_x [lsort -real -index 1 $flops]
  set total [llength $by_x]
  set chains {}
  for {set c 0} {$c < $count} {incr c} {
    set first [expr {($total * $c) / $count}]
    set last  [expr {($total * ($c + 1)) / $count - 1}]
    set band  [lrange $by_x $first $last]
    set middle [expr {[llength $band] / 2}]
    set down [order_half [lrange $band 0 [expr {$middle - 1}]] decreasing]
    set up   [order_half [lrange $band $middle end] increasing]
    lappend chains [concat $down $up]
  }
  return $chains
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } { flow_fail "no port $name" }
  return $bterm
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Removes the driver of a net that has no load left, and then the driver's
# own input net in turn once that is unloaded. Only ties, buffers and
# inverters are removed.
proc remove_dead_driver {net} {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] } else { incr loads }
    }
    if { $loads > 0 } { return }
    if { $driver eq "NULL" } { odb::dbNet_destroy $net; return }
    set master [[$driver getMaster] getName]
    if { ![regexp {^(TIE|BUF|HB|INV)} $master] } { return }
    set input "NULL"
    set pin [$driver findITerm A]
    if { $pin ne "NULL" } { set input [$pin getNet] }
    puts "scan: removed [$driver getName] ($master) from [$net getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set root [clock_root [$inst findITerm CLK]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set clock_net [[$inst findITerm CLK] getNet]
  set group [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
  dict lappend domains $root [list $inst $x $y $group]
}
dict for {root flops} $domains {
  puts "scan domain [expr {$root eq {} ? {unknown} : $root}]: [llength $flops] flops"
}
if { [dict exists $domains ""] } { flow_fail "scan flops with no clock port found" }

set summary {}
foreach {clock chain_ids} $scan_chains {
  if { ![dict exists $domains $clock] } { flow_fail "no scan flops on $clock" }
  set chains [order_chains [dict get $domains $clock] [llength $chain_ids]]
  foreach id $chain_ids flops $chains {
    set insts {}
    foreach flop $flops { lappend insts [lindex $flop 0] }

    # A chain never ends on a synchronizer's first stage.
    set last [lindex $insts end]
    if { [regexp $sync_first_stage [$last getName]] } {
      for {set k [expr {[llength $insts] - 2}]} {$k >= 0} {incr k -1} {
        if { ![regexp $sync_first_stage [[lindex $insts $k] getName]] } { break }
      }
      set swap [lindex $insts $k]
      lset insts $k $last
      lset insts end $swap
    }

    set scan_in  [port_net "scan_in\[$id\]"]
    set scan_out [port_net "scan_out\[$id\]"]
    set previous [$scan_in getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_in_$id"]
      $scan_in connect $previous
    }
    foreach inst $insts {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst]
    }

    # The port's old driver (a tie behind a buffer in the netlist) is removed
    # with its net. A net that keeps the port's name would otherwise be joined
    # to the port by write_verilog, with two drivers.
    set old [$scan_out getNet]
    $scan_out disconnect
    if { $old ne "NULL" } { remove_dead_driver $old }
    $scan_out connect $previous
    # Hops between registers of different clock nets, and the hops' length
    set crossings 0
    set hop_length 0.0
    set before ""
    foreach inst $insts {
      set box [$inst getBBox]
      set here [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [[[$inst findITerm CLK] getNet] getName]]
      if { $before ne "" } {
        if { [lindex $here 2] ne [lindex $before 2] } { incr crossings }
        set hop_length [expr {$hop_length + abs([lindex $here 0] - [lindex $before 0])
                              + abs([lindex $here 1] - [lindex $before 1])}]
      }
      set before $here
    }
    lappend summary [list $id $clock [llength $insts] $crossings $hop_length \
      [[lindex $insts 0] getName] [[lindex $insts end] getName]]
  }
}

set report [open $reports_dir/scan_chains.txt w]
puts $report [format "%-6s %-11s %6s %9s %9s  %s" chain clock flops crossings "length" "first / last"]
foreach row $summary {
  lassign $row id clock count crossings hop_length first last
  puts $report [format "%-6s %-11s %6d %9d %9.1f  %s / %s" $id $clock $count $crossings $hop_length $first $last]
  puts [format "scan chain %2d on %-10s %5d flops, %d clock net crossings, %.1f um" \
    $id $clock $count $crossings $hop_length]
}
close $report
