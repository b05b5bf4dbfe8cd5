name,figure,value
ctv,bench_mbist_cycles,4433
ctv,bench_passthrough_cycles,4
ctv,bench_stream_bytes_per_cycle,16
ctv,bench_update_ack_cycles,5
ctv,cell_area_um2,38176.8
ctv,core_area_um2,87379.1
ctv,die_area_um2,90106.9
ctv,excepted_endpoints,18436
ctv,exceptions,17
ctv,hold_slack_ns,0.001037
ctv,max_delays_ns,0.952
ctv,period_ns,0.952
ctv,power_mw,222.344
ctv,setup_slack_ns,0.037551
ctv,synth_cells,173099
ctv,timed_endpoints,462405
ctv,wire_length_um,2.58038e+06
