name,figure,value
ssp,bench_bands,12
ssp,bench_cycles_per_output,48
ssp,bench_sample_stall_cycles,0
ssp,bench_window_end_ns,183080
ssp,bench_window_start_ns,3216
ssp,cell_area_um2,752796
ssp,core_area_um2,2.37036e+06
ssp,die_area_um2,2.43193e+06
ssp,excepted_endpoints,1294
ssp,exceptions,16
ssp,hold_slack_ns,0.039351
ssp,max_delays_ns,8
ssp,output_period_ratio,1
ssp,period_ns,8
ssp,power_mw,51.8568
ssp,setup_slack_ns,0.248728
ssp,synth_cells,44598
ssp,timed_endpoints,20992
ssp,wire_length_um,2.23139e+06
