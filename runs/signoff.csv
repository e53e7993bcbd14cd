name,figure,value
frc,bench_complete_to_l2_cycles,18
frc,bench_encoder_cycles_per_block,2
frc,cell_area_um2,18583.2
frc,core_area_um2,39780.8
frc,die_area_um2,41570.5
frc,excepted_endpoints,204
frc,exceptions,13
frc,hold_slack_ns,0.013103
frc,max_delays_ns,10.909
frc,period_ns,0.909
frc,power_mw,107.919
frc,setup_slack_ns,0.027276
frc,synth_cells,110031
frc,timed_endpoints,93862
frc,wire_length_um,841769
