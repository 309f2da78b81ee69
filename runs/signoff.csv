name,figure,value
ldpc_decoder,bench_codeword_cycles,4698
ldpc_decoder,cell_area_um2,8381.36
ldpc_decoder,codeword_energy_nj,388.74
ldpc_decoder,core_area_um2,66881.6
ldpc_decoder,die_area_um2,78750.8
ldpc_decoder,excepted_endpoints,8
ldpc_decoder,exceptions,10
ldpc_decoder,hold_slack_ns,0.012145
ldpc_decoder,max_delays_ns,0.943
ldpc_decoder,period_ns,0.943
ldpc_decoder,power_mw,87.7475
ldpc_decoder,setup_slack_ns,0.016552
ldpc_decoder,synth_cells,52909
ldpc_decoder,timed_endpoints,41284
ldpc_decoder,wire_length_um,496768
ldpc_decoder_eco1,bench_codeword_cycles,4698
ldpc_decoder_eco1,cell_area_um2,8385.22
ldpc_decoder_eco1,codeword_energy_nj,388.744
ldpc_decoder_eco1,core_area_um2,66881.6
ldpc_decoder_eco1,die_area_um2,78750.8
ldpc_decoder_eco1,excepted_endpoints,8
ldpc_decoder_eco1,exceptions,10
ldpc_decoder_eco1,hold_slack_ns,0.011905
ldpc_decoder_eco1,max_delays_ns,0.943
ldpc_decoder_eco1,period_ns,0.943
ldpc_decoder_eco1,power_mw,87.7483
ldpc_decoder_eco1,setup_slack_ns,0.016561
ldpc_decoder_eco1,synth_cells,52909
ldpc_decoder_eco1,timed_endpoints,41284
ldpc_decoder_eco1,wire_length_um,496817
