name,figure,value
frc,bench_complete_to_l2_cycles,18
frc,bench_encoder_cycles_per_block,2
frc,cell_area_um2,19227.7
frc,core_area_um2,39780.8
frc,die_area_um2,41570.5
frc,excepted_endpoints,204
frc,exceptions,13
frc,hold_slack_ns,0.006582
frc,max_delays_ns,10.909
frc,period_ns,0.909
frc,power_mw,115.04
frc,setup_slack_ns,0.034839
frc,synth_cells,109424
frc,timed_endpoints,94372
frc,wire_length_um,830914
