name,figure,value
tideway_hog,bench_beats_per_kcycle,1000
tideway_hog,cell_area_um2,884935
tideway_hog,core_area_um2,5.63132e+06
tideway_hog,die_area_um2,5.68556e+06
tideway_hog,die_aspect,3.49998
tideway_hog,excepted_endpoints,88
tideway_hog,exceptions,10
tideway_hog,hold_slack_ns,0.066746
tideway_hog,max_delays_ns,10
tideway_hog,period_ns,10
tideway_hog,power_mw,241.073
tideway_hog,setup_slack_ns,0.232626
tideway_hog,synth_cells,52993
tideway_hog,timed_endpoints,75116
tideway_hog,wire_length_um,4.25545e+06
