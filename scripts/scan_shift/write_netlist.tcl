# ============================================================================
# write_netlist.tcl
# Netlist and traced scan chains of a placed database
# ============================================================================

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains of a hardened block below this level
# ----------------------------------------------------------------------------
# A line of the block's own table reads: chain length inversions.
set block_chains [dict create]
if { [info exists ::env(SCAN_BLOCK_CHAINS)] && $::env(SCAN_BLOCK_CHAINS) ne "" } {
  set table [open $::env(SCAN_BLOCK_CHAINS)]
  foreach line [split [read $table] "\n"] {
    if { [llength $line] == 3 } {
      dict set block_chains [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $table
}

# ----------------------------------------------------------------------------
# Next chain element
# ----------------------------------------------------------------------------
# Loads of a net that continue a chain: a scan input, a scan output port or a
# block's scan input, found through buffers and inverters. Each is returned
# with the inversions met on the way.
proc chain_loads {net inversions depth} {
  set found {}
  if { $depth > 256 } { return $found }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]] } {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if { $pin eq "SI" && [string match SDFH* $master] } {
      lappend found [list flop $inst $inversions]
    } elseif { [[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain] } {
      lappend found [list block $inst $inversions $chain]
    } elseif { [regexp {^(BUF|HB)} $master] && $pin eq "A" } {
      set out [[$inst findITerm Y] getNet]
      if { $out ne "NULL" } { lappend found {*}[chain_loads $out $inversions [expr {$depth + 1}]] }
    } elseif { [string match INV* $master] && $pin eq "A" } {
      set out [[$inst findITerm Y] getNet]
      if { $out ne "NULL" } { lappend found {*}[chain_loads $out [expr {$inversions + 1}] [expr {$depth + 1}]] }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Trace from every scan input
# ----------------------------------------------------------------------------
set table [open $::env(SCAN_CHAIN_TABLE) w]
set errors 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> id] } { continue }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set end ""
  while { $net ne "NULL" } {
    set loads [chain_loads $net 0 0]
    if { [llength $loads] != 1 } {
      set end "[llength $loads] chain loads on net [$net getName]"
      break
    }
    set load [lindex $loads 0]
    set inversions [expr {$inversions + [lindex $load 2]}]
    switch [lindex $load 0] {
      port {
        set name [[lindex $load 1] getName]
        set end [expr {$name eq "scan_out\[$id\]" ? "" : "reaches $name"}]
        break
      }
      flop {
        incr length
        incr inversions
        set net [[[lindex $load 1] findITerm QN] getNet]
      }
      block {
        set inst  [lindex $load 1]
        set chain [lindex $load 3]
        if { ![dict exists $block_chains $chain] } {
          set end "no table for chain $chain of [$inst getName]"
          break
        }
        lassign [dict get $block_chains $chain] block_length block_inversions
        incr length $block_length
        incr inversions $block_inversions
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      }
    }
  }
  if { $net eq "NULL" } { set end "open after $length flops" }
  if { $end ne "" } {
    puts "scan chain $id: $end"
    incr errors
    continue
  }
  puts $table "$id $length $inversions"
}
close $table

# A net that carries a port's name without being the port's net is joined to
# the port by write_verilog, and shorts it.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set namesake [$block findNet $name]
  if { $namesake ne "NULL" && $namesake ne [$bterm getNet] } {
    puts "note: net $name is not the net of port $name, so the netlist joins two drivers"
  }
}

if { $errors } { puts "scan chains not traced: $errors"; exit 1 }
