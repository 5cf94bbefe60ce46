name,figure,value
moissanite_hpd,bench_cycles,212344
moissanite_hpd,bench_latents_per_cycle,1
moissanite_hpd,cell_area_um2,16097.4
moissanite_hpd,core_area_um2,76441.2
moissanite_hpd,die_area_um2,79445.8
moissanite_hpd,excepted_endpoints,17083
moissanite_hpd,exceptions,23
moissanite_hpd,hold_slack_ns,0.005671
moissanite_hpd,max_delays_ns,6.0417
moissanite_hpd,period_ns,1.0417
moissanite_hpd,power_mw,121.662
moissanite_hpd,setup_slack_ns,0.010357
moissanite_hpd,synth_cells,98729
moissanite_hpd,timed_endpoints,89398
moissanite_hpd,wire_length_um,1.17989e+06
moissanite_hpd_b0,bench_cycles,212542
moissanite_hpd_b0,bench_latents_per_cycle,1
moissanite_hpd_b0,cell_area_um2,16193.4
moissanite_hpd_b0,core_area_um2,76441.2
moissanite_hpd_b0,die_area_um2,79445.8
moissanite_hpd_b0,excepted_endpoints,17100
moissanite_hpd_b0,exceptions,23
moissanite_hpd_b0,hold_slack_ns,-0.01501
moissanite_hpd_b0,max_delays_ns,6
moissanite_hpd_b0,period_ns,1
moissanite_hpd_b0,power_mw,125.455
moissanite_hpd_b0,setup_slack_ns,0.004734
moissanite_hpd_b0,synth_cells,97974
moissanite_hpd_b0,timed_endpoints,89435
moissanite_hpd_b0,touched_cells,542
moissanite_hpd_b0,wire_length_um,1.23172e+06
