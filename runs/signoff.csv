name,figure,value
ssp,bench_bands,12
ssp,bench_cycles_per_output,48
ssp,bench_sample_stall_cycles,0
ssp,bench_window_end_ns,183080
ssp,bench_window_start_ns,3216
ssp,cell_area_um2,707108
ssp,core_area_um2,2.3321e+06
ssp,die_area_um2,2.42537e+06
ssp,die_aspect,4
ssp,excepted_endpoints,1258
ssp,exceptions,16
ssp,hold_slack_ns,0.054398
ssp,max_delays_ns,8
ssp,output_period_ratio,1
ssp,period_ns,8
ssp,power_mw,42.3459
ssp,setup_slack_ns,1.51653
ssp,synth_cells,44648
ssp,timed_endpoints,21009
ssp,wire_length_um,2.09387e+06
ssp_150,bench_bands,12
ssp_150,bench_cycles_per_output,48
ssp_150,bench_sample_stall_cycles,0
ssp_150,bench_window_end_ns,183080
ssp_150,bench_window_start_ns,3216
ssp_150,cell_area_um2,707108
ssp_150,core_area_um2,2.3321e+06
ssp_150,die_area_um2,2.42537e+06
ssp_150,die_aspect,4
ssp_150,excepted_endpoints,1258
ssp_150,exceptions,16
ssp_150,hold_slack_ns,0.054398
ssp_150,max_delays_ns,14.666
ssp_150,output_period_ratio,1
ssp_150,period_ns,6.666
ssp_150,power_mw,50.7514
ssp_150,setup_slack_ns,0.228968
ssp_150,synth_cells,44648
ssp_150,timed_endpoints,21009
ssp_150,wire_length_um,2.09387e+06
