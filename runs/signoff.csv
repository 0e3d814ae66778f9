name,figure,value
terceira_enc,bench_cycles_per_pixel,67.3
terceira_enc,cell_area_um2,7505.32
terceira_enc,core_area_um2,24989
terceira_enc,die_area_um2,25719.1
terceira_enc,excepted_endpoints,706
terceira_enc,exceptions,9
terceira_enc,hold_slack_ns,0.009034
terceira_enc,max_delays_ns,0.867
terceira_enc,period_ns,0.867
terceira_enc,power_mw,38.9841
terceira_enc,setup_slack_ns,0.126509
terceira_enc,synth_cells,39037
terceira_enc,timed_endpoints,54903
terceira_enc,wire_length_um,299075
terceira_enc_1300,bench_cycles_per_pixel,67.3
terceira_enc_1300,cell_area_um2,7505.32
terceira_enc_1300,core_area_um2,24989
terceira_enc_1300,die_area_um2,25719.1
terceira_enc_1300,excepted_endpoints,706
terceira_enc_1300,exceptions,9
terceira_enc_1300,hold_slack_ns,0.009034
terceira_enc_1300,max_delays_ns,0.769
terceira_enc_1300,period_ns,0.769
terceira_enc_1300,power_mw,43.3464
terceira_enc_1300,setup_slack_ns,0.028509
terceira_enc_1300,synth_cells,39037
terceira_enc_1300,timed_endpoints,54903
terceira_enc_1300,wire_length_um,299075
terceira_enc_eco1,bench_cycles_per_pixel,67.3
terceira_enc_eco1,cell_area_um2,7703.77
terceira_enc_eco1,core_area_um2,24989
terceira_enc_eco1,die_area_um2,25719.1
terceira_enc_eco1,excepted_endpoints,710
terceira_enc_eco1,exceptions,9
terceira_enc_eco1,hold_slack_ns,0.00823
terceira_enc_eco1,max_delays_ns,0.867
terceira_enc_eco1,period_ns,0.867
terceira_enc_eco1,power_mw,45.4492
terceira_enc_eco1,setup_slack_ns,0.029202
terceira_enc_eco1,synth_cells,38302
terceira_enc_eco1,timed_endpoints,54808
terceira_enc_eco1,wire_length_um,297954
terceira_enc_sq,bench_cycles_per_pixel,67.3
terceira_enc_sq,cell_area_um2,7477.02
terceira_enc_sq,core_area_um2,24863
terceira_enc_sq,die_area_um2,25548.8
terceira_enc_sq,excepted_endpoints,706
terceira_enc_sq,exceptions,9
terceira_enc_sq,hold_slack_ns,0.009389
terceira_enc_sq,max_delays_ns,0.867
terceira_enc_sq,period_ns,0.867
terceira_enc_sq,power_mw,38.7853
terceira_enc_sq,setup_slack_ns,0.129164
terceira_enc_sq,synth_cells,39037
terceira_enc_sq,timed_endpoints,54903
terceira_enc_sq,wire_length_um,294546
terceira_enc_sq_1300,bench_cycles_per_pixel,67.3
terceira_enc_sq_1300,cell_area_um2,7477.02
terceira_enc_sq_1300,core_area_um2,24863
terceira_enc_sq_1300,die_area_um2,25548.8
terceira_enc_sq_1300,excepted_endpoints,706
terceira_enc_sq_1300,exceptions,9
terceira_enc_sq_1300,hold_slack_ns,0.009389
terceira_enc_sq_1300,max_delays_ns,0.769
terceira_enc_sq_1300,period_ns,0.769
terceira_enc_sq_1300,power_mw,43.1262
terceira_enc_sq_1300,setup_slack_ns,0.031164
terceira_enc_sq_1300,synth_cells,39037
terceira_enc_sq_1300,timed_endpoints,54903
terceira_enc_sq_1300,wire_length_um,294546
