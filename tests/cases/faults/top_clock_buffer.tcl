# ============================================================================
# top_clock_buffer.tcl
# Deliberate test bug: one top clock level buffer downsized
# ============================================================================

# The tree buffer of core_clk that drives the most other tree cells takes
# the smallest delay cell, as a hold repair that took it for a data
# buffer would leave it (the smallest buffer of its flavour, BUFx2, made
# the planned trunk's north tap only 26 ps later, within the target). Its branch then arrives late. The pins keep their
# names, so the parasitics still annotate every net. The tree's buffers
# are the stock tree builder's (clkbuf, clkdelay) or the planned trunk's
# (clktrunk, clksplit, clktap, clkleaf, clkgate and the balance's
# clkdelay).
set odb_file build/sacele_tmu/results/5_2_route.odb
read_db $odb_file
set block [ord::get_db_block]

proc tree_loads {inst} {
  set net [[$inst findITerm Y] getNet]
  if { $net eq "NULL" } { return 0 }
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && [regexp {^(clkbuf|clkdelay|clktrunk|clksplit|clktap|clkleaf|clkgate)} [[$iterm getInst] getName]] } { incr count }
  }
  return $count
}

set best ""
set best_loads 0
foreach inst [$block getInsts] {
  if { ![regexp {^(clkbuf_.*_core_clk|clktrunk_.*|clksplit_.*|clktap_core_clk_.*)$} [$inst getName]] } { continue }
  if { ![string match BUF* [[$inst getMaster] getName]] } { continue }
  set loads [tree_loads $inst]
  if { $loads > $best_loads } {
    set best $inst
    set best_loads $loads
  }
}
if { $best eq "" } { error "no core_clk tree buffer in $odb_file" }

set before [[$best getMaster] getName]
set after HB1xp67_ASAP7_75t_L
if { ![$best swapMaster [[ord::get_db] findMaster $after]] } { error "$before could not be swapped to $after" }
puts "fault: [$best getName], driving $best_loads tree cells, swapped from $before to $after"
write_db $odb_file
