name,figure,value
ace,bench_activity_from_ns,1.03975e+06
ace,bench_activity_to_ns,1.34684e+06
ace,bench_cycles_per_pixel,1776
ace,cell_area_um2,1.08056e+06
ace,core_area_um2,3.48345e+06
ace,die_area_um2,3.7198e+06
ace,excepted_endpoints,8850
ace,exceptions,22
ace,hold_slack_ns,0.051523
ace,max_delays_ns,13
ace,multicycles,3
ace,period_ns,7.518
ace,power_mw,70.603
ace,setup_slack_ns,0.514369
ace,synth_cells,56491
ace,timed_endpoints,78994
ace,wire_length_um,4.41837e+06
ace_1.2.1,bench_activity_from_ns,1.03871e+06
ace_1.2.1,bench_activity_to_ns,1.3458e+06
ace_1.2.1,bench_cycles_per_pixel,1776
ace_1.2.1,cell_area_um2,1.05743e+06
ace_1.2.1,core_area_um2,3.48345e+06
ace_1.2.1,die_area_um2,3.7198e+06
ace_1.2.1,excepted_endpoints,1312
ace_1.2.1,exceptions,18
ace_1.2.1,hold_slack_ns,0.07372
ace_1.2.1,max_delays_ns,7.5
ace_1.2.1,period_ns,7.518
ace_1.2.1,power_mw,67.8623
ace_1.2.1,setup_slack_ns,0.275024
ace_1.2.1,synth_cells,56264
ace_1.2.1,timed_endpoints,71254
ace_1.2.1,wire_length_um,4.39192e+06
ace_eco_trial,bench_activity_from_ns,1.03865e+06
ace_eco_trial,bench_activity_to_ns,1.34574e+06
ace_eco_trial,bench_cycles_per_pixel,1776
ace_eco_trial,cell_area_um2,1.05743e+06
ace_eco_trial,core_area_um2,3.48345e+06
ace_eco_trial,die_area_um2,3.7198e+06
ace_eco_trial,excepted_endpoints,1312
ace_eco_trial,exceptions,18
ace_eco_trial,hold_slack_ns,0.07372
ace_eco_trial,max_delays_ns,7.5
ace_eco_trial,period_ns,7.518
ace_eco_trial,power_mw,67.8605
ace_eco_trial,setup_slack_ns,0.275024
ace_eco_trial,synth_cells,56195
ace_eco_trial,timed_endpoints,71230
ace_eco_trial,wire_length_um,4.39037e+06
