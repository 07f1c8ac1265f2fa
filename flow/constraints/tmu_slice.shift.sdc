# ============================================================================
# tmu_slice.shift.sdc
# Slice, scan shift mode
# ============================================================================

# The fakeram views are in ns and pF, so the units are set, not checked
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set core_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The chains shift with the scan enable asserted
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and transitions
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Buses, credits, result, side bus and status
set_input_delay  {*}$core_edge -max 3000 [get_ports {lk_valid lk_data* svc_valid svc_data* out_ready}]
set_input_delay  {*}$core_edge -min 0    [get_ports {lk_valid lk_data* svc_valid svc_data* out_ready}]
set_output_delay {*}$core_edge -max 3000 [get_ports {lk_credit svc_credit out_valid out_data* rsp_valid rsp_data*}]
set_output_delay {*}$core_edge -min 0    [get_ports {lk_credit svc_credit out_valid out_data* rsp_valid rsp_data*}]
set_output_delay {*}$core_edge -max 3000 [get_ports {sweep_done err_count* err_desc*}]
set_output_delay {*}$core_edge -min 0    [get_ports {sweep_done err_count* err_desc*}]

# Synchronized reset
set_input_delay  {*}$core_edge -max 3000 [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0    [get_ports rst_n]

# Scan ports
set_input_delay  {*}$core_edge -max 3000 [get_ports scan_in*]
set_input_delay  {*}$core_edge -min 0    [get_ports scan_in*]
set_output_delay {*}$core_edge -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0    [get_ports scan_out*]
