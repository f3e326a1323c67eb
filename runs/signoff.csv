name,figure,value
acq_refine,bench_bin_cycles,24915
acq_refine,bench_cycles,273284
acq_refine,bench_pass_cycles,2090
acq_refine,bench_refine_end_ns,1.4094e+06
acq_refine,bench_refine_start_ns,1.34647e+06
acq_refine,cell_area_um2,470401
acq_refine,core_area_um2,1.28577e+06
acq_refine,die_area_um2,1.30445e+06
acq_refine,excepted_endpoints,0
acq_refine,exceptions,4
acq_refine,hold_slack_ns,0.109247
acq_refine,period_ns,10
acq_refine,power_mw,70.9623
acq_refine,setup_slack_ns,0.563624
acq_refine,synth_cells,34536
acq_refine,timed_endpoints,37396
acq_refine,wire_length_um,2.62498e+06
kimono_acq,bench_bin_cycles,24915
kimono_acq,bench_cycles,273284
kimono_acq,bench_pass_cycles,2090
kimono_acq,bench_refine_end_ns,1.4094e+06
kimono_acq,bench_refine_start_ns,1.34647e+06
kimono_acq,cell_area_um2,458843
kimono_acq,core_area_um2,8.34204e+06
kimono_acq,die_area_um2,8.46718e+06
kimono_acq,excepted_endpoints,2650
kimono_acq,exceptions,10
kimono_acq,hold_slack_ns,0.074641
kimono_acq,max_delays_ns,70
kimono_acq,period_ns,10
kimono_acq,power_mw,254.732
kimono_acq,setup_slack_ns,0.342555
kimono_acq,synth_cells,27793
kimono_acq,timed_endpoints,25507
kimono_acq,wire_length_um,4.84726e+06
kimono_acq_revb,bench_bin_cycles,24915
kimono_acq_revb,bench_cycles,273284
kimono_acq_revb,bench_pass_cycles,2090
kimono_acq_revb,bench_refine_end_ns,1.4094e+06
kimono_acq_revb,bench_refine_start_ns,1.34647e+06
kimono_acq_revb,cell_area_um2,462162
kimono_acq_revb,core_area_um2,8.34204e+06
kimono_acq_revb,die_area_um2,8.46718e+06
kimono_acq_revb,excepted_endpoints,2650
kimono_acq_revb,exceptions,10
kimono_acq_revb,hold_slack_ns,0.074999
kimono_acq_revb,max_delays_ns,70
kimono_acq_revb,period_ns,10
kimono_acq_revb,power_mw,254.787
kimono_acq_revb,setup_slack_ns,0.342546
kimono_acq_revb,synth_cells,27793
kimono_acq_revb,timed_endpoints,25507
kimono_acq_revb,wire_length_um,4.96152e+06
