name,figure,value
ctv,bench_mbist_cycles,4433
ctv,bench_passthrough_cycles,4
ctv,bench_stream_bytes_per_cycle,16
ctv,bench_update_ack_cycles,5
ctv,cell_area_um2,37865.7
ctv,core_area_um2,87040.8
ctv,die_area_um2,89763.9
ctv,excepted_endpoints,3308
ctv,exceptions,17
ctv,hold_slack_ns,0.003725
ctv,max_delays_ns,0.952
ctv,period_ns,0.952
ctv,power_mw,222.537
ctv,setup_slack_ns,0.026462
ctv,synth_cells,170538
ctv,timed_endpoints,460221
ctv,wire_length_um,2.56287e+06
