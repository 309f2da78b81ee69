# ldpc_decoder, functional mode (times in ps, loads in fF)

# Clocks
# axi_clk is clk divided by two outside the block, and both come in on their own ports with rising edges
# aligned, so they are timed together.
set clk_period 943
set axi_clk_period [expr {2 * $clk_period}]
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period -waveform [list 0 [expr {$axi_clk_period / 2.0}]] [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 40 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# Between the two clocks the integrator may leave 30 ps of skew at the pins. That adds to the larger
# own uncertainty: 40 + 30 = 70 ps for setup and 8 + 30 = 38 ps for hold, in both directions.
set_clock_uncertainty -setup 70 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 70 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 38 -from [get_clocks axi_clk] -to [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have a typical view only, so they get 10% each way instead of 5%.
set macro_cells {}
foreach name {fakeram7_256x256 fakeram_256x128} {
    set cells [get_lib_cells */$name]
    if {![llength $cells]} { error "no Liberty view of $name is loaded" }
    lappend macro_cells {*}$cells
}
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Scan
# Scan is not used in functional mode, so scan_en is held low here and the shift paths drop out.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {dec_valid dec_data[*] dec_status[*]}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Soft-read stream, west
set sr_inputs [get_ports {sr_valid sr_data[*] sr_last}]
set_input_delay {*}$core_outside -max 380 $sr_inputs
set_input_delay {*}$core_outside -min 0 $sr_inputs
set_output_delay {*}$core_outside -max 380 [get_ports sr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports sr_ready]

# Decoded stream, east
set_input_delay {*}$core_outside -max 470 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dec_ready]
set dec_outputs [get_ports {dec_valid dec_data[*] dec_status[*]}]
set_output_delay {*}$core_outside -max 470 $dec_outputs
set_output_delay {*}$core_outside -min 0 $dec_outputs

# AXI4-Lite, north
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 943 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 943 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan data, south
# In this mode scan_in reaches no register and scan_out carries the last flop of each chain. Both get the
# soft-read budget against clk so that no port is left unconstrained.
set_input_delay {*}$core_outside -max 380 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 380 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Resets
set core_sync_first [get_pins {*u_core_reset_sync*stage1*/D}]
set axi_sync_first [get_pins {*u_axi_reset_sync*stage1*/D}]
if {[llength $core_sync_first] != 1 || [llength $axi_sync_first] != 1} {
    error "reset synchronizer first stages not found"
}

# A zero input delay only makes each first stage a clocked endpoint. The bound is the set_max_delay below.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0 [get_ports axi_rst_n]

# rst_n and axi_rst_n are asynchronous and enter only their two-flop synchronizers. Each is held to one
# core period into the first stage.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to $core_sync_first
set_max_delay 943 -ignore_clock_latency -from [get_ports axi_rst_n] -to $axi_sync_first

# The synchronizer resolves a late edge, so the reset inputs need no hold check.
set_false_path -hold -from [get_ports rst_n] -to $core_sync_first
set_false_path -hold -from [get_ports axi_rst_n] -to $axi_sync_first
