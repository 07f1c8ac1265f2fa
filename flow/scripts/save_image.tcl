# ============================================================================
# save_image.tcl
# Shapes of the placed level for its picture
# ============================================================================

set block [ord::get_db_block]
set shapes [open $reports_dir/3_2_place.shapes w]

proc put_box {channel kind box} {
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

put_box $shapes die [$block getDieArea]

foreach net [$block getNets] {
  if { ![$net isSpecial] } { continue }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } { continue }
      set layer [[$wire getTechLayer] getName]
      if { $layer in {M5 M6 M8 M9} } { put_box $shapes strap $wire }
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    put_box $shapes macro [$inst getBBox]
  } elseif { [string match TAPCELL* [$master getName]] } {
    put_box $shapes tap [$inst getBBox]
  } else {
    put_box $shapes cell [$inst getBBox]
  }
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { put_box $shapes pin $box }
  }
}
close $shapes

exec $::env(PYTHON_EXE) $::env(PROJECT_ROOT)/flow/scripts/save_image.py \
  $reports_dir/3_2_place.shapes $reports_dir/3_2_place.png
