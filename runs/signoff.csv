name,figure,value
frc,bench_complete_to_l2_cycles,18
frc,bench_encoder_cycles_per_block,2
frc,cell_area_um2,13504.1
frc,core_area_um2,30509.3
frc,die_area_um2,32078.6
frc,excepted_endpoints,204
frc,exceptions,13
frc,hold_slack_ns,0.012946
frc,max_delays_ns,10.909
frc,period_ns,0.909
frc,power_mw,100.084
frc,setup_slack_ns,0.023572
frc,synth_cells,80091
frc,timed_endpoints,69888
frc,wire_length_um,606386
