name,figure,value
hapuku_dsp,bench_cycles_per_frame,12
hapuku_dsp,bench_eq_sections,1
hapuku_dsp,bench_latency_cycles,22
hapuku_dsp,cell_area_um2,617560
hapuku_dsp,core_area_um2,1.58044e+06
hapuku_dsp,die_area_um2,1.637e+06
hapuku_dsp,excepted_endpoints,783
hapuku_dsp,exceptions,17
hapuku_dsp,hold_slack_ns,0.071633
hapuku_dsp,latency_over_bound_cycles,-1
hapuku_dsp,latency_spread_cycles,0
hapuku_dsp,max_delays_ns,83.2
hapuku_dsp,period_ns,7.3814
hapuku_dsp,power_mw,32.2267
hapuku_dsp,setup_slack_ns,-0.092915
hapuku_dsp,synth_cells,31917
hapuku_dsp,timed_endpoints,22517
hapuku_dsp,wire_length_um,1.92544e+06
hapuku_dsp_48k,bench_cycles_per_frame,12
hapuku_dsp_48k,bench_eq_sections,1
hapuku_dsp_48k,bench_latency_cycles,22
hapuku_dsp_48k,cell_area_um2,656414
hapuku_dsp_48k,core_area_um2,1.58044e+06
hapuku_dsp_48k,die_area_um2,1.637e+06
hapuku_dsp_48k,excepted_endpoints,785
hapuku_dsp_48k,exceptions,18
hapuku_dsp_48k,free_core_utilization_pct,55.4153
hapuku_dsp_48k,hold_slack_ns,0.082178
hapuku_dsp_48k,latency_over_bound_cycles,-1
hapuku_dsp_48k,latency_spread_cycles,0
hapuku_dsp_48k,max_delays_ns,85.3102
hapuku_dsp_48k,period_ns,6.7816
hapuku_dsp_48k,power_mw,36.7223
hapuku_dsp_48k,setup_slack_ns,0.032089
hapuku_dsp_48k,synth_cells,34174
hapuku_dsp_48k,timed_endpoints,25587
hapuku_dsp_48k,wire_length_um,2.08287e+06
hapuku_dsp_48k_r2,bench_cycles_per_frame,12
hapuku_dsp_48k_r2,bench_eq_sections,1
hapuku_dsp_48k_r2,bench_latency_cycles,22
hapuku_dsp_48k_r2,cell_area_um2,656673
hapuku_dsp_48k_r2,core_area_um2,1.58044e+06
hapuku_dsp_48k_r2,die_area_um2,1.637e+06
hapuku_dsp_48k_r2,excepted_endpoints,785
hapuku_dsp_48k_r2,exceptions,18
hapuku_dsp_48k_r2,free_core_utilization_pct,55.4372
hapuku_dsp_48k_r2,hold_slack_ns,0.082273
hapuku_dsp_48k_r2,latency_over_bound_cycles,-1
hapuku_dsp_48k_r2,latency_spread_cycles,0
hapuku_dsp_48k_r2,max_delays_ns,85.3103
hapuku_dsp_48k_r2,period_ns,6.7816
hapuku_dsp_48k_r2,power_mw,36.7465
hapuku_dsp_48k_r2,setup_slack_ns,0.032089
hapuku_dsp_48k_r2,synth_cells,34180
hapuku_dsp_48k_r2,timed_endpoints,25599
hapuku_dsp_48k_r2,wire_length_um,2.08475e+06
hapuku_dsp_final,bench_cycles_per_frame,12
hapuku_dsp_final,bench_eq_sections,1
hapuku_dsp_final,bench_latency_cycles,22
hapuku_dsp_final,cell_area_um2,644996
hapuku_dsp_final,core_area_um2,1.58044e+06
hapuku_dsp_final,die_area_um2,1.637e+06
hapuku_dsp_final,excepted_endpoints,785
hapuku_dsp_final,exceptions,18
hapuku_dsp_final,free_core_utilization_pct,54.4513
hapuku_dsp_final,hold_slack_ns,0.048747
hapuku_dsp_final,latency_over_bound_cycles,-1
hapuku_dsp_final,latency_spread_cycles,0
hapuku_dsp_final,max_delays_ns,85.5439
hapuku_dsp_final,period_ns,7.3814
hapuku_dsp_final,power_mw,33.7149
hapuku_dsp_final,setup_slack_ns,0.270004
hapuku_dsp_final,synth_cells,33249
hapuku_dsp_final,timed_endpoints,25587
hapuku_dsp_final,wire_length_um,1.97171e+06
hapuku_dsp_final_r2,bench_cycles_per_frame,12
hapuku_dsp_final_r2,bench_eq_sections,1
hapuku_dsp_final_r2,bench_latency_cycles,22
hapuku_dsp_final_r2,cell_area_um2,651341
hapuku_dsp_final_r2,core_area_um2,1.58044e+06
hapuku_dsp_final_r2,die_area_um2,1.637e+06
hapuku_dsp_final_r2,excepted_endpoints,803
hapuku_dsp_final_r2,exceptions,18
hapuku_dsp_final_r2,free_core_utilization_pct,54.987
hapuku_dsp_final_r2,hold_slack_ns,0.057544
hapuku_dsp_final_r2,latency_over_bound_cycles,-1
hapuku_dsp_final_r2,latency_spread_cycles,0
hapuku_dsp_final_r2,max_delays_ns,85.4359
hapuku_dsp_final_r2,period_ns,7.3814
hapuku_dsp_final_r2,power_mw,35.5132
hapuku_dsp_final_r2,setup_slack_ns,0.291418
hapuku_dsp_final_r2,synth_cells,33307
hapuku_dsp_final_r2,timed_endpoints,25629
hapuku_dsp_final_r2,wire_length_um,2.07733e+06
