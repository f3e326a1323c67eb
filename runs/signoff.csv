name,figure,value
acq_refine,bench_bin_cycles,24915
acq_refine,bench_cycles,273284
acq_refine,bench_pass_cycles,2090
acq_refine,cell_area_um2,470401
acq_refine,core_area_um2,1.28577e+06
acq_refine,die_area_um2,1.30445e+06
acq_refine,excepted_endpoints,0
acq_refine,exceptions,4
acq_refine,hold_slack_ns,0.109247
acq_refine,period_ns,10
acq_refine,power_mw,9.28105
acq_refine,setup_slack_ns,0.563624
acq_refine,synth_cells,34536
acq_refine,timed_endpoints,37396
acq_refine,wire_length_um,2.62498e+06
kimono_acq,bench_bin_cycles,24915
kimono_acq,bench_cycles,273284
kimono_acq,bench_pass_cycles,2090
kimono_acq,cell_area_um2,437586
kimono_acq,core_area_um2,8.34204e+06
kimono_acq,die_area_um2,8.46718e+06
kimono_acq,excepted_endpoints,2650
kimono_acq,exceptions,10
kimono_acq,hold_slack_ns,0.087024
kimono_acq,max_delays_ns,70
kimono_acq,period_ns,10
kimono_acq,power_mw,245.341
kimono_acq,setup_slack_ns,0.048896
kimono_acq,synth_cells,27728
kimono_acq,timed_endpoints,25119
kimono_acq,wire_length_um,4.51422e+06
