name,figure,value
frc_interp,bench_block_cycles,48
frc_interp,bench_estimator_held_cycles,0
frc_interp,bench_pixel_pair_cycles,1
frc_interp,cell_area_um2,759822
frc_interp,core_area_um2,3.13198e+06
frc_interp,die_area_um2,3.17676e+06
frc_interp,excepted_endpoints,2020
frc_interp,exceptions,8
frc_interp,hold_slack_ns,0.028904
frc_interp,max_delays_ns,57.518
frc_interp,period_ns,7.518
frc_interp,power_mw,42.7422
frc_interp,setup_slack_ns,0.123831
frc_interp,synth_cells,28276
frc_interp,timed_endpoints,31006
frc_interp,wire_length_um,2.53987e+06
frc_interp-eco,bench_block_cycles,48
frc_interp-eco,bench_estimator_held_cycles,0
frc_interp-eco,bench_pixel_pair_cycles,1
frc_interp-eco,cell_area_um2,762422
frc_interp-eco,core_area_um2,3.13198e+06
frc_interp-eco,die_area_um2,3.17676e+06
frc_interp-eco,excepted_endpoints,2024
frc_interp-eco,exceptions,8
frc_interp-eco,hold_slack_ns,0.020492
frc_interp-eco,max_delays_ns,57.518
frc_interp-eco,period_ns,7.518
frc_interp-eco,power_mw,42.8676
frc_interp-eco,setup_slack_ns,0.022806
frc_interp-eco,synth_cells,24639
frc_interp-eco,timed_endpoints,31070
frc_interp-eco,wire_length_um,2.58293e+06
