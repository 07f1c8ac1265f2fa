# ============================================================================
# floorplan.tcl
# Slice outline, macro columns and north-edge pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed outline, 2:1 height to width, sized for 56% of the core in cells,
# taps and macros, within 1.5 points both at placement and on the routed
# slice. At 84.564 x 169.020 um placement held 56.8% and the routed slice
# 59.5% (run R10): the tree, slew and hold repair add 2.7 points. The
# outline is 3.9% larger in area, for about 54.7% at placement and 57.3%
# routed. Width is a whole number of sites and height a whole number of
# rows. The core stands 1.08 um (four rows) inside the die, so the outer
# rails and their vias lie within it.
set die_width   86.130
set die_height  172.260
set core_margin 1.080
set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$die_width - $core_margin}]
set core_y1     [expr {$die_height - $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set way_macros   [macros_of fakeram_256x64]
set desc_macros  [macros_of fakeram_256x128]
set count_macros [macros_of fakeregfile_64x64]
if { [llength $desc_macros] != 1 || [llength $count_macros] != 1 || [llength $way_macros] < 2 } {
  error "slice macros not found: ways $way_macros, descriptor $desc_macros, counts $count_macros"
}

# Way macros stand in two columns in the south half. The west column is
# mirrored so that both pin edges face the channel between them, and the
# compare logic sits at its north mouth. Channels are at least 14 um wide,
# so their rows keep a tap.
set way_width     16.720
set way_height    42.000
set way_channel   14.040

# Stacked macros stand ten M4 pitches apart. Abutted, the upper macro's
# lowest M4 data pin lies one spacing from the lower macro's M4
# obstruction, and no legal route reaches it.
set way_gap       0.480

set west_column_x $core_x0
set east_column_x [expr {$core_x0 + $way_width + $way_channel}]
set column_rows   [expr {([llength $way_macros] + 1) / 2}]

set index 0
foreach macro $way_macros {
  set row [expr {$index % $column_rows}]
  set y   [expr {$core_y0 + $row * ($way_height + $way_gap)}]
  if { $index < $column_rows } {
    place_macro -macro_name $macro -location [list $west_column_x $y] -orientation MY
  } else {
    place_macro -macro_name $macro -location [list $east_column_x $y] -orientation R0
  }
  incr index
}

# Descriptor macro on the east edge with its pins facing west, and the count
# regfile above it beside the count stage.
set desc_width  16.720
set desc_height 84.000
set count_width 8.360
place_macro -macro_name [lindex $desc_macros 0] \
  -location [list [expr {$core_x1 - $desc_width}] $core_y0] -orientation R0
place_macro -macro_name [lindex $count_macros 0] \
  -location [list [expr {$core_x1 - $count_width}] [expr {$core_y0 + $desc_height}]] -orientation R0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin is on the north edge, on M5. Lookups enter over the way
# columns, service operations over the middle, and results and replies
# leave over the descriptor and count macros.
# The clock pin stands on the M5 track nearest 1.5 um from the east edge,
# wholly inside the die. Off its track, the router finds no clean access
# to it (DRT-0422).
set tech        [ord::get_db_tech]
set dbu         [$tech getDbUnitsPerMicron]
set m5_tracks   [[[ord::get_db_block] findTrackGrid [$tech findLayer M5]] getGridX]
set clock_pin_x [expr {round(($die_width - 1.500) * $dbu)}]
set clock_track [lindex $m5_tracks 0]
foreach track $m5_tracks {
  if { abs($track - $clock_pin_x) < abs($clock_track - $clock_pin_x) } { set clock_track $track }
}
set clock_pin_size {0.024 0.240}
place_pin -pin_name core_clk -layer M5 -pin_size $clock_pin_size \
  -location [list [expr {double($clock_track) / $dbu}] [expr {$die_height - [lindex $clock_pin_size 1] / 2}]]

set_io_pin_constraint -region top:1.0-44.0  -pin_names {lk_valid lk_data* lk_credit}
set_io_pin_constraint -region top:36.0-60.0 -pin_names {svc_valid svc_data* svc_credit}
set_io_pin_constraint -region top:46.0-78.0 -pin_names {out_valid out_ready out_data* rsp_valid rsp_data*}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude bottom:*
