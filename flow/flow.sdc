# Flow constraints: the functional SDC with scan_en left free
#
# Sign-off holds scan_en by case analysis in each mode. The flow times shift
# paths too, so that hold repair covers the chains.

uplevel #0 [list source $::env(LDPC_FUNC_SDC)]
unset_case_analysis [get_ports scan_en]

# scan_en settles long before the shift clocks start, so it gets the whole
# period to reach its 9,000 flops.
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
