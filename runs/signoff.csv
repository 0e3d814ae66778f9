name,figure,value
terceira_enc,bench_cycles_per_pixel,67.3
terceira_enc,cell_area_um2,8516.69
terceira_enc,core_area_um2,24989
terceira_enc,die_area_um2,25719.1
terceira_enc,excepted_endpoints,706
terceira_enc,exceptions,9
terceira_enc,hold_slack_ns,0.006839
terceira_enc,max_delays_ns,0.867
terceira_enc,period_ns,0.867
terceira_enc,power_mw,46.2461
terceira_enc,setup_slack_ns,0.02201
terceira_enc,synth_cells,40293
terceira_enc,timed_endpoints,55088
terceira_enc,wire_length_um,297345
