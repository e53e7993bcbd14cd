name,figure,value
frc,bench_complete_to_l2_cycles,18
frc,bench_encoder_cycles_per_block,2
frc,cell_area_um2,13938.6
frc,core_area_um2,30509.3
frc,die_area_um2,32078.6
frc,excepted_endpoints,204
frc,exceptions,13
frc,hold_slack_ns,0.013142
frc,max_delays_ns,10.909
frc,period_ns,0.909
frc,power_mw,52.951
frc,setup_slack_ns,0.028053
frc,synth_cells,81981
frc,timed_endpoints,72128
frc,wire_length_um,629521
