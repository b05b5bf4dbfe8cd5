name,figure,value
ctv,bench_mbist_cycles,4433
ctv,bench_passthrough_cycles,4
ctv,bench_stream_bytes_per_cycle,16
ctv,bench_update_ack_cycles,5
ctv,cell_area_um2,38214.1
ctv,core_area_um2,86973.3
ctv,die_area_um2,89694.9
ctv,excepted_endpoints,3308
ctv,exceptions,17
ctv,hold_slack_ns,0.003088
ctv,max_delays_ns,0.952
ctv,period_ns,0.952
ctv,power_mw,226.349
ctv,setup_slack_ns,0.03331
ctv,synth_cells,168909
ctv,timed_endpoints,463105
ctv,wire_length_um,2.63635e+06
