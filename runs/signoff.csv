name,figure,value
tideway_hog,bench_beats_per_kcycle,1000
tideway_hog,cell_area_um2,889793
tideway_hog,core_area_um2,5.61805e+06
tideway_hog,die_area_um2,5.68254e+06
tideway_hog,die_aspect,3.49999
tideway_hog,excepted_endpoints,88
tideway_hog,exceptions,10
tideway_hog,hold_slack_ns,0.031625
tideway_hog,max_delays_ns,10
tideway_hog,period_ns,10
tideway_hog,power_mw,218.294
tideway_hog,setup_slack_ns,0.179271
tideway_hog,synth_cells,52447
tideway_hog,timed_endpoints,75182
tideway_hog,wire_length_um,4.29104e+06
