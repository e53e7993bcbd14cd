name,figure,value
frc,bench_complete_to_l2_cycles,18
frc,bench_encoder_cycles_per_block,2
frc,cell_area_um2,13722.1
frc,core_area_um2,30509.3
frc,die_area_um2,32078.6
frc,excepted_endpoints,204
frc,exceptions,13
frc,hold_slack_ns,0.013313
frc,max_delays_ns,10.909
frc,period_ns,0.909
frc,power_mw,53.0674
frc,setup_slack_ns,0.018068
frc,synth_cells,81163
frc,timed_endpoints,69948
frc,wire_length_um,613862
