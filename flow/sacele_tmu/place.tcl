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

# Rectangles in um as {x0 y0 x1 y1}. The event output buffer stands beside
# the event pins north of the tracker, the merge with its receive queues
# beside the result pins, and the completion checks and service arbiters in
# the east strip beside the serializer. The core reset's port copies stand
# at the north ends of the west and east edges beside the ready and valid
# pins that they gate.
#
# The ingress's dispatch state (credits, reservations, the waiting retire)
# and both slice bus registers stand in the west strip beside the T1
# register, and the header and completion skid controls beside their pins.
# Left free, the placer drew the dispatch state to the east strip, where
# its registered inputs come from, so the bus select crossed the die twice
# (-471 ps at placement on the estimated slice view, bus_south[157]). The
# underflow registers of the serializer stand beside the event memory that
# their event word is written to.
anchor_registers {
  {^u_ingress\.(credits|credit_returned|reserved|returned|retired|retire_|bus_valid|t1_valid|t1_slice)}
                                                            {30 202 44 206}
  {^u_ingress\.bus_north}                                   {24 206 44 214}
  {^u_ingress\.bus_south}                                   {24 194 44 202}
  {^u_ingress\.(u_skid\.(read_ptr|write_ptr|count)|skid_ready)}
                                                            {14 200 22 202}
  {^u_completion\.(u_skid\.|skid_ready)}                     {4 186 14 194}
  {^u_serializer\.(desc_seen|count_seen|reported)}          {258 88 276 104}
  {^u_core_reset\.g_port\[[01]\]\.}                       {2 384 10 388}
  {^u_core_reset\.g_port\[[23]\]\.}                       {290 384 298 388}
  {^u_event_queue\.u_buffer\.}                              {268 280 298 296}
  {^u_merge\.(merge_data|tail|last_grant|merge_valid|g_receive\[\d\]\.u_queue\.)}
                                                            {230 282 268 332}
  {^u_completion\.(u_arrival\.|inject_|c1_)}                {228 128 252 152}
  {^g_service\[\d\]\.u_arb\.(?!svc_)}                       {228 215 256 265}
}

# The merge's pin side of each slice (the ready register, its credits and
# the register that takes the slice's result word) stands in the strip
# outside that slice's result pins, as the merge's receive path intends.
# Left free, the ready register of slice 1 stood in the east strip, and its
# wire to the slice's pin crossed slice 3 with no room for a repeater
# (-232.4 ps at placement on the estimated slice view).
proc pin_side_box {inst_name pin_glob width depth} {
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
    set box_y0 [expr {$y1 + 0.5}]
    set box_y1 [expr {$y1 + 0.5 + $depth}]
  } else {
    set box_y0 [expr {$y0 - 0.5 - $depth}]
    set box_y1 [expr {$y0 - 0.5}]
  }
  return [list [expr {$x - $width / 2.0}] $box_y0 [expr {$x + $width / 2.0}] $box_y1]
}

set pin_side_anchors {}
for {set slice 0} {$slice < 4} {incr slice} {
  lappend pin_side_anchors \
    "^u_merge\\.(out_ready\\\[$slice\\\]|g_receive\\\[$slice\\\]\\.(credits|pin_valid|pin_store))" \
    [pin_side_box u_slice$slice out_* 24 5]
}
anchor_registers $pin_side_anchors

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains as {clock {chain ...}}; the slices carry chains 0 to 15 themselves.
set scan_chains {core_clk {16 17 18} fabric_clk {19}}

# First register of a two-register synchronizer
set sync_first_stage {(sync|reset)[^.]*\.stage1}
