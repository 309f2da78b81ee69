name,figure,value
ldpc_decoder,bench_codeword_cycles,2394
ldpc_decoder,cell_area_um2,11579.8
ldpc_decoder,codeword_energy_nj,237.516
ldpc_decoder,core_area_um2,71390.7
ldpc_decoder,die_area_um2,83637.9
ldpc_decoder,excepted_endpoints,8
ldpc_decoder,exceptions,10
ldpc_decoder,hold_slack_ns,-0.0038
ldpc_decoder,max_delays_ns,0.943
ldpc_decoder,period_ns,0.943
ldpc_decoder,power_mw,105.21
ldpc_decoder,setup_slack_ns,0.031183
ldpc_decoder,synth_cells,68783
ldpc_decoder,timed_endpoints,48500
ldpc_decoder,wire_length_um,620058
