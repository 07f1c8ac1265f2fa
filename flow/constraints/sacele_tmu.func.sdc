# ============================================================================
# sacele_tmu.func.sdc
# Top level, functional mode
# ============================================================================

# The fakeram views are in ns and pF, so the units are set, not checked
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period   960
set fabric_period 2500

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
# Functional operation holds scan shift and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
# Functional operation keeps the reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]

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

# core_clk, header (west)
set_input_delay  {*}$core_edge -max 380 [get_ports {hdr_valid hdr_data*}]
set_input_delay  {*}$core_edge -min 0   [get_ports {hdr_valid hdr_data*}]
set_output_delay {*}$core_edge -max 380 [get_ports hdr_ready]
set_output_delay {*}$core_edge -min 0   [get_ports hdr_ready]

# core_clk, completion (west)
set_input_delay  {*}$core_edge -max 430 [get_ports {cpl_valid cpl_data*}]
set_input_delay  {*}$core_edge -min 0   [get_ports {cpl_valid cpl_data*}]
set_output_delay {*}$core_edge -max 430 [get_ports cpl_ready]
set_output_delay {*}$core_edge -min 0   [get_ports cpl_ready]

# core_clk, result (east)
set_input_delay  {*}$core_edge -max 520 [get_ports res_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports res_ready]
set_output_delay {*}$core_edge -max 520 [get_ports {res_valid res_data*}]
set_output_delay {*}$core_edge -min 0   [get_ports {res_valid res_data*}]

# core_clk, retirement event (east)
set_input_delay  {*}$core_edge -max 430 [get_ports evt_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports evt_ready]
set_output_delay {*}$core_edge -max 430 [get_ports {evt_valid evt_data*}]
set_output_delay {*}$core_edge -min 0   [get_ports {evt_valid evt_data*}]

# fabric_clk, AHB-Lite register port (south)
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay  {*}$fabric_edge -max 1250 $ahb_inputs
set_input_delay  {*}$fabric_edge -min 0    $ahb_inputs
set_output_delay {*}$fabric_edge -max 1250 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0    $ahb_outputs

# Scan ports (north), chains 0 to 18 on core_clk and chain 19 on fabric_clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in  [get_ports [format {scan_in[%d]} $chain]]
  lappend core_scan_out [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay  {*}$core_edge   -max 380 $core_scan_in
set_input_delay  {*}$core_edge   -min 0   $core_scan_in
set_output_delay {*}$core_edge   -max 520 $core_scan_out
set_output_delay {*}$core_edge   -min 0   $core_scan_out
set_input_delay  {*}$fabric_edge -max 380 [get_ports {scan_in[19]}]
set_input_delay  {*}$fabric_edge -min 0   [get_ports {scan_in[19]}]
set_output_delay {*}$fabric_edge -max 520 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric_edge -min 0   [get_ports {scan_out[19]}]
# Scan data moves only while scan_en is high, which this mode holds low, and
# shift mode times it at 10 ns. The chains of the south slices cross the die
# from the north edge, so setup is not checked on the scan ports here. Hold
# stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# core_rst_n changes at any time and feeds only the first register of its
# synchronizer, which takes both edges. The wire is bounded to one core
# period so that an edge reaches it by the next clock edge, and hold is not
# checked because the port has no clock relation.
# The zero input delay gives the port an arrival, without which the bound
# would have no startpoint and the synchronizer's first register would be
# left unconstrained.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# fabric_rst_n is the AHB-Lite HRESETn. It rises on a fabric_clk edge within
# the register port's budget, so it is timed like the other bus inputs,
# setup and hold. Besides its synchronizer it feeds the AHB slave as a
# synchronous input: it clears the address-phase flag and gates the start
# of a core-register access and the STATUS clear, so that no bus input
# sampled after its fall takes effect. The fall can come at any time, and a
# register that samples it at the edge may take either value, which is
# harmless because every bus master is in the same reset.
set_input_delay  {*}$fabric_edge -max 1250 [get_ports fabric_rst_n]
set_input_delay  {*}$fabric_edge -min 0    [get_ports fabric_rst_n]

# ----------------------------------------------------------------------------
# Register port crossing
# ----------------------------------------------------------------------------
# core_clk and fabric_clk are asynchronous. Every path between them ends
# in a two-register synchronizer or carries data held by the handshake,
# so its delay is bounded to one core period without clock latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The asynchronous clocks have no hold relation, so hold is not checked
# across the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
