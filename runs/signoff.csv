name,figure,value
acq_refine,bench_bin_cycles,24919
acq_refine,bench_cycles,273284
acq_refine,bench_pass_cycles,2090
acq_refine,cell_area_um2,472214
acq_refine,core_area_um2,1.42424e+06
acq_refine,die_area_um2,1.44341e+06
acq_refine,excepted_endpoints,0
acq_refine,exceptions,4
acq_refine,hold_slack_ns,0.101045
acq_refine,period_ns,10
acq_refine,power_mw,9.35066
acq_refine,setup_slack_ns,0.775302
acq_refine,synth_cells,34536
acq_refine,timed_endpoints,37396
acq_refine,wire_length_um,2.68154e+06
