# ldpc_decoder, scan shift mode (times in ps, loads in fF)

# Clocks
# The tester shifts both clock domains at 200 MHz from aligned rising edges.
set clk_period 5000
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name axi_clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 40 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# The 30 ps of pin skew allowed between the two clocks holds in shift too (40 + 30 setup, 8 + 30 hold),
# and matters where a chain passes from one domain to the other.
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
# This mode times the chains, so scan_en is held high and the functional paths into the flops drop out.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {dec_valid dec_data[*] dec_status[*]}]

# Port budgets from the mean clock arrival
# Every port gets 2,000 ps each way, 40% of the shift period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

set core_inputs [get_ports {sr_valid sr_data[*] sr_last dec_ready scan_in[*]}]
set core_outputs [get_ports {sr_ready dec_valid dec_data[*] dec_status[*] scan_out[*]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 2000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 2000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Resets
set core_sync_first [get_pins {*u_core_reset_sync*stage1*/D}]
set axi_sync_first [get_pins {*u_axi_reset_sync*stage1*/D}]
if {[llength $core_sync_first] != 1 || [llength $axi_sync_first] != 1} {
    error "reset synchronizer first stages not found"
}

# A zero input delay only makes each first stage a clocked endpoint. The bound is the set_max_delay below.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0 [get_ports axi_rst_n]

# The reset inputs stay asynchronous while shifting. Each is held to one core period into its
# synchronizer's first stage, as in functional mode.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to $core_sync_first
set_max_delay 943 -ignore_clock_latency -from [get_ports axi_rst_n] -to $axi_sync_first

# The synchronizer resolves a late edge, so the reset inputs need no hold check.
set_false_path -hold -from [get_ports rst_n] -to $core_sync_first
set_false_path -hold -from [get_ports axi_rst_n] -to $axi_sync_first
