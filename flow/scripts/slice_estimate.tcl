# ============================================================================
# slice_estimate.tcl
# Estimated slice abstract and timing model for the top
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl

# The placed slice gives the outline, pins, supply straps and ideal-clock
# timing. Both views stand in for the routed slice's own until it exists,
# and figures that rest on them are estimates.
set placed $results_dir/3_2_place.odb
set scanned $results_dir/2_3_scan.odb
if { ![file exists $placed] || [file mtime $placed] < [file mtime $scanned] } {
  set placed $scanned
}
read_db $placed

set ::slice_timing_views 1
read_constraints
set_wire_models
if { [file tail $placed] eq "3_2_place.odb" } {
  estimate_parasitics -placement
}

set estimate_dir $build_dir/estimate
file mkdir $estimate_dir
write_abstract_lef -bloat_occupied_layers $estimate_dir/tmu_slice.body.lef
write_abstract_lef $estimate_dir/tmu_slice.detailed.lef
# Signal pins are cut out of their layer's obstruction, and M6 keeps the
# block's own shapes, as in the slice's own abstract (views.tcl).
puts [exec python3 $::env(PROJECT_ROOT)/flow/scripts/abstract_pins.py \
  $estimate_dir/tmu_slice.body.lef 0.072 $estimate_dir/tmu_slice.detailed.lef M6]
file delete $estimate_dir/tmu_slice.detailed.lef
write_timing_model -scene slow -library_name tmu_slice_estimate -cell_name tmu_slice \
  $estimate_dir/tmu_slice.body.lib

# ----------------------------------------------------------------------------
# Mark both views as estimates
# ----------------------------------------------------------------------------

set note "estimate from [file tail $placed], ideal clocks, slow corner"
foreach {body view comment_open comment_close} [list \
    tmu_slice.body.lef tmu_slice.lef "# " "" \
    tmu_slice.body.lib tmu_slice.lib "/* " " */"] {
  set source [open $estimate_dir/$body]
  set text [read $source]
  close $source
  set target [open $estimate_dir/$view w]
  puts $target "$comment_open$note$comment_close"
  puts -nonewline $target $text
  close $target
  file delete $estimate_dir/$body
}
puts "slice views: $note"
