# ============================================================================
# tmu_slice.func.sdc
# Slice, functional mode
# ============================================================================

# The fakeram views are in ns and pF, so the units are set, not checked
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set core_period 960

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional operation holds scan shift off
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and transitions
# ----------------------------------------------------------------------------
# Timing views are written without a driving cell, because the model would
# otherwise count its delay into every arc
if {![info exists ::slice_timing_views] || !$::slice_timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set_max_transition 90 [current_design]
set_max_transition -clock_path 40 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] longlife.tcl]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every boundary path is registered on both sides. The top owns 60% of the
# period and the slice 40%.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set outside   [expr {0.6 * $core_period}]

# Lookup and service buses, credits back
set_input_delay  {*}$core_edge -max $outside [get_ports {lk_valid lk_data* svc_valid svc_data*}]
set_input_delay  {*}$core_edge -min 0        [get_ports {lk_valid lk_data* svc_valid svc_data*}]
set_output_delay {*}$core_edge -max $outside [get_ports {lk_credit svc_credit}]
set_output_delay {*}$core_edge -min 0        [get_ports {lk_credit svc_credit}]

# Result and marker output
set_input_delay  {*}$core_edge -max $outside [get_ports out_ready]
set_input_delay  {*}$core_edge -min 0        [get_ports out_ready]
set_output_delay {*}$core_edge -max $outside [get_ports {out_valid out_data*}]
set_output_delay {*}$core_edge -min 0        [get_ports {out_valid out_data*}]

# Side bus and status
set_output_delay {*}$core_edge -max $outside [get_ports {rsp_valid rsp_data* sweep_done err_count* err_desc*}]
set_output_delay {*}$core_edge -min 0        [get_ports {rsp_valid rsp_data* sweep_done err_count* err_desc*}]

# Synchronized reset
set_input_delay  {*}$core_edge -max $outside [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0        [get_ports rst_n]

# Scan ports
set_input_delay  {*}$core_edge -max $outside [get_ports scan_in*]
set_input_delay  {*}$core_edge -min 0        [get_ports scan_in*]
set_output_delay {*}$core_edge -max $outside [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0        [get_ports scan_out*]
