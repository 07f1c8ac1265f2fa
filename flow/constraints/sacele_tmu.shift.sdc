# ============================================================================
# sacele_tmu.shift.sdc
# Top level, scan shift mode
# ============================================================================

# The fakeram views are in ns and pF, so the units are set, not checked
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period   10000
set fabric_period 10000

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The chains shift on both clocks with the scan enable asserted
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed so that the chains control the resets
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while the chains shift
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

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
set core_edge   [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# core_clk, streams (west and east)
set core_inputs  [get_ports {hdr_valid hdr_data* cpl_valid cpl_data* res_ready evt_ready}]
set core_outputs [get_ports {hdr_ready cpl_ready res_valid res_data* evt_valid evt_data*}]
set_input_delay  {*}$core_edge -max 3000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# fabric_clk, AHB-Lite register port (south)
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay  {*}$fabric_edge -max 3000 $ahb_inputs
set_input_delay  {*}$fabric_edge -min 0    $ahb_inputs
set_output_delay {*}$fabric_edge -max 3000 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0    $ahb_outputs

# Scan ports (north), chains 0 to 18 on core_clk and chain 19 on fabric_clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in  [get_ports [format {scan_in[%d]} $chain]]
  lappend core_scan_out [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay  {*}$core_edge   -max 3000 $core_scan_in
set_input_delay  {*}$core_edge   -min 0    $core_scan_in
set_output_delay {*}$core_edge   -max 3000 $core_scan_out
set_output_delay {*}$core_edge   -min 0    $core_scan_out
set_input_delay  {*}$fabric_edge -max 3000 [get_ports {scan_in[19]}]
set_input_delay  {*}$fabric_edge -min 0    [get_ports {scan_in[19]}]
set_output_delay {*}$fabric_edge -max 3000 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric_edge -min 0    [get_ports {scan_out[19]}]

# ----------------------------------------------------------------------------
# Register port crossing
# ----------------------------------------------------------------------------
# No chain mixes the clocks, so the paths between them are the functional
# crossing, held to the same bound of one core period as in operation.
set_max_delay 960 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 960 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The clocks come from separate ports with no defined phase, so hold is
# not checked across the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
