# ============================================================================
# place.tcl
# Top placement settings, anchor registers and scan chains
# ============================================================================

# Signals use M2 to M7, and M8 and M9 carry the mesh.
set_routing_layers -signal M2-M7

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

set place_density   0.45
set place_padding   0
set repair_setup    1

# Behind a strong buffer a long wire keeps a legal slew and still costs
# hundreds of picoseconds (about 32 ohm and 0.17 fF a micron), so repair
# splits wires at 80 um.
set max_wire_length 80

# ----------------------------------------------------------------------------
# Anchor registers
# ----------------------------------------------------------------------------

# The wide slice buses pull the east units apart, so their registers are
# placed in fixed rectangles before global placement and held FIRM there,
# and the placer draws their logic to them. They are released when this file
# is read again on the placed database, so that repair and legal placement
# may resize and move them.
proc anchor_registers {anchors} {
  set block      [ord::get_db_block]
  set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height 0.270
  set site_width 0.054
  set core_y0    1.080

  foreach {pattern box} $anchors {
    # Instance names keep the escapes of their brackets
    set found {}
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if { [regexp $pattern $name] && [[$inst getMaster] isSequential] } {
        lappend found $inst
      }
    }
    if { [llength $found] == 0 } { error "no register matches $pattern" }

    # Release on a placed database
    if { [[lindex $found 0] isPlaced] } {
      foreach inst $found {
        if { [$inst getPlacementStatus] eq "FIRM" } { $inst setPlacementStatus PLACED }
      }
      continue
    }

    # Even spread over the rows of the rectangle
    lassign $box x0 y0 x1 y1
    set total 0.0
    foreach inst $found {
      set total [expr {$total + [[$inst getMaster] getWidth] / double($dbu)}]
    }
    set first_row [expr {int(ceil(($y0 - $core_y0) / $row_height))}]
    set last_row  [expr {int(floor(($y1 - $core_y0) / $row_height)) - 1}]
    set step      [expr {($last_row - $first_row + 1) * ($x1 - $x0) / $total}]
    if { $step < 1.0 } { error "registers of $pattern do not fit $box" }

    set row $first_row
    set x   $x0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found] {
      set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
      if { $x + $width > $x1 } {
        incr row
        set x $x0
      }
      set site_x [expr {round($x / $site_width) * $site_width}]
      set site_y [expr {$core_y0 + $row * $row_height}]
      $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($site_y * $dbu)}]
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width * $step}]
    }
    puts [format "anchored %4d registers of %s in %s" [llength $found] $pattern $box]
  }
}

# Rectangles in um as {x0 y0 x1 y1}, placed against the die: west_box
# takes x from the west edge and y from the die's middle, east_box x from
# the east edge and y from the middle, south_box x from the east edge and
# y from the south edge, and north_box y from the north edge.
set die_box    [[ord::get_db_block] getDieArea]
set die_dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width  [expr {[$die_box xMax] / double($die_dbu)}]
set die_height [expr {[$die_box yMax] / double($die_dbu)}]
set die_middle [expr {$die_height / 2.0}]

proc west_box {x0 y0 x1 y1} {
  return [list $x0 [expr {$::die_middle + $y0}] $x1 [expr {$::die_middle + $y1}]]
}
proc east_box {x0 y0 x1 y1} {
  return [list [expr {$::die_width - $x0}] [expr {$::die_middle + $y0}] \
    [expr {$::die_width - $x1}] [expr {$::die_middle + $y1}]]
}
proc south_box {x0 y0 x1 y1} {
  return [list [expr {$::die_width - $x0}] $y0 [expr {$::die_width - $x1}] $y1]
}
proc north_box {x0 y0 x1 y1 {from_east 0}} {
  if { $from_east } {
    set x0 [expr {$::die_width - $x0}]
    set x1 [expr {$::die_width - $x1}]
  }
  return [list $x0 [expr {$::die_height - $y0}] $x1 [expr {$::die_height - $y1}]]
}

# The event output buffer stands beside the event pins north of the
# tracker, the merge with its receive queues beside the result pins, and
# the completion checks in the east strip beside the serializer. Each
# service arbiter stands at the end of the east strip nearer its slice's
# pins, so that its service word runs along the east strip and then along
# the slice's strip: from the middle of the east strip, slice 0's service
# words crossed slice 2 and took its last horizontal tracks (run T25).
# The receive queues stay with the merge, whose pop reads a queue's count
# in the same cycle: at the south end of the east strip, the queues of the
# south slices missed setup by 82.5 ps after the tree (run T28). The
# core reset's port copies stand at the north ends of the west and east
# edges beside the ready and valid pins that they gate.
#
# The ingress's dispatch state (credits, reservations, the waiting retire)
# and both slice bus registers stand in the west strip beside the T1
# register, and the header and completion skid controls beside their pins.
# Left free, the placer drew the dispatch state to the east strip, where
# its registered inputs come from, so the bus select crossed the die twice
# (-471 ps at placement on the estimated slice view, bus_south[157]). The
# underflow registers of the serializer stand beside the event memory that
# their event word is written to.
#
# The register unit stands in the east strip level with the horizontal
# channel, its reply to the register crossing too: that reply register is
# fed through the unit's read select, and beside the crossing at the south
# edge it missed setup by 36.4 ps at placement (run T28).
# Left free, it spread along the channel between the east slices (its reply
# word stood at x = 154 to 211 um), and the channel and the slices' M6
# beside it overflowed at global route (run T24).
anchor_registers [list \
  {^u_ingress\.(credits|credit_returned|reserved|returned|retired|retire_|bus_valid|t1_valid|t1_slice)} \
                                                        [west_box 30 6.8 44 10.8] \
  {^u_ingress\.bus_north}                               [west_box 24 10.8 44 18.8] \
  {^u_ingress\.bus_south}                               [west_box 24 -1.2 44 6.8] \
  {^u_ingress\.(u_skid\.(read_ptr|write_ptr|count)|skid_ready)} \
                                                        [west_box 14 4.8 22 6.8] \
  {^u_completion\.(u_skid\.|skid_ready)}                [west_box 4 -9.2 14 -1.2] \
  {^u_serializer\.(desc_seen|count_seen|reported)}      [east_box 42.35 -107.2 24.35 -91.2] \
  {^u_core_reset\.g_port\[[01]\]\.}                     [north_box 2 6.42 10 2.42] \
  {^u_core_reset\.g_port\[[23]\]\.}                     [north_box 10.35 6.42 2.35 2.42 1] \
  {^u_event_queue\.u_buffer\.}                          [east_box 32.35 84.8 2.35 100.8] \
  {^u_merge\.(merge_data|tail|last_grant|merge_valid|g_receive\[\d\]\.u_queue\.)} \
                                                        [east_box 70.35 86.8 32.35 136.8] \
  {^u_completion\.(u_arrival\.|inject_|c1_)}            [east_box 72.35 -67.2 48.35 -43.2] \
  {^g_service\[[02]\]\.u_arb\.(?!svc_)}                 [north_box 72.35 56 44.35 22 1] \
  {^g_service\[[13]\]\.u_arb\.(?!svc_)}                 [south_box 72.35 24 44.35 58] \
  {^u_core_regs\.}                                      [east_box 72.35 -30.2 46.35 17.8] \
]

# Registers on the slice side of each slice port stand in the strip outside
# that slice's pins, in layers outward from the pin edge: the merge's pin
# side (the ready register, its credits and the register that takes the
# slice's result word), the reply registers, and the service operation
# register, whose clock gate stays with its arbiter: beside the service
# registers it put the latest core_clk register at 584.6 ps before the
# balance (run T30), against 452.1 ps with the gate in the arbiter (T25). Left free, the ready register of slice 1
# stood in the east strip, and its wire to the slice's pin crossed slice 3
# with no room for a repeater (-232.4 ps at placement on the estimated
# slice view); the reply and service registers of the west slices stood in
# the crossing of the channels, and their words to and from the east strip
# ran along the horizontal channel (run T24).
proc pin_side_box {inst_name pin_glob width near far} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst  [$block findInst $inst_name]
  if { $inst eq "NULL" } { error "no instance $inst_name" }
  set xs {}
  foreach iterm [$inst getITerms] {
    if { [string match $pin_glob [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  if { [llength $xs] == 0 } { error "no pin $pin_glob on $inst_name" }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set bbox [$inst getBBox]
  set y0 [expr {[$bbox yMin] / double($dbu)}]
  set y1 [expr {[$bbox yMax] / double($dbu)}]
  if { $pin_y > ($y0 + $y1) / 2 } {
    set box_y0 [expr {$y1 + $near}]
    set box_y1 [expr {$y1 + $far}]
  } else {
    set box_y0 [expr {$y0 - $far}]
    set box_y1 [expr {$y0 - $near}]
  }
  return [list [expr {$x - $width / 2.0}] $box_y0 [expr {$x + $width / 2.0}] $box_y1]
}

# The picked reply words of the two slices of a strip stand at the strip's
# east end, so that each word runs straight along the strip from the reply
# registers at the pins and then straight down or up the east strip to the
# register unit, and no wire between them has a corner above a slice.
proc strip_end_box {inst_name width depth} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst  [$block findInst $inst_name]
  if { $inst eq "NULL" } { error "no instance $inst_name" }
  set bbox  [$inst getBBox]
  set x0 [expr {[$bbox xMax] / double($dbu) + 1.5}]
  if { [$inst getOrient] in {MY R0} } {
    set y0 [expr {[$bbox yMax] / double($dbu) + 0.5}]
    return [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $depth}]]
  }
  set y1 [expr {[$bbox yMin] / double($dbu) - 0.5}]
  return [list $x0 [expr {$y1 - $depth}] [expr {$x0 + $width}] $y1]
}

# The register port's fabric side (the AHB slave, its crossing half and the
# fabric reset) stands at the south edge beside the port's pins, and the
# crossing's core half beside it on the register unit's side, below the
# service registers of slice 3. Left free, the crossing's request payload
# stood in the horizontal channel beside the register unit, and the fabric
# clock's tree reached from the south edge to y = 193 um, with 92.4 ps of
# slew at the AHB slave's registers (run T25).
proc port_box {pin_glob width y0 y1 {shift 0}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![string match $pin_glob [$bterm getName]] } { continue }
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  if { [llength $xs] == 0 } { error "no port $pin_glob" }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] + $shift}]
  return [list [expr {$x - $width / 2.0}] $y0 [expr {$x + $width / 2.0}] $y1]
}

anchor_registers [list \
  {^(u_ahb_slave|u_cdc_fabric|u_fabric_reset)\.}       [port_box ahb_* 24 2 10] \
  {^u_cdc_core\.}                                       [port_box ahb_* 24 1.5 6 24] \
]

set pin_side_anchors {}
for {set slice 0} {$slice < 4} {incr slice} {
  lappend pin_side_anchors \
    "^u_merge\\.(out_ready\\\[$slice\\\]|g_receive\\\[$slice\\\]\\.(credits|pin_valid|pin_store))" \
    [pin_side_box u_slice$slice out_* 24 0.5 5.5] \
    "^(reply_data\\\[$slice\\\]|(reply_valid|swept)\\\[$slice\\\])" \
    [pin_side_box u_slice$slice rsp_* 24 5.5 10.5] \
    "^g_service\\\[$slice\\\]\\.u_arb\\.svc_" \
    [pin_side_box u_slice$slice svc_* 16 10.5 14.5]
}
lappend pin_side_anchors \
  {^(g_reply\[[02]\]\.|(probe_seen|probe_zero|pick_valid)\[[02]\])} [strip_end_box u_slice2 22 8] \
  {^(g_reply\[[13]\]\.|(probe_seen|probe_zero|pick_valid)\[[13]\])} [strip_end_box u_slice3 22 8]
anchor_registers $pin_side_anchors

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains as {clock {chain ...}}; the slices carry chains 0 to 15 themselves.
set scan_chains {core_clk {16 17 18} fabric_clk {19}}

# Strip height (um) within which a chain takes one clock gate's registers
# before the next (scan_stitch.tcl)
set scan_gate_bin 15

# First register of a two-register synchronizer
set sync_first_stage {(sync|reset)[^.]*\.stage1}
