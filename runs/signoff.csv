name,figure,value
hapuku_dsp,bench_cycles_per_frame,12
hapuku_dsp,bench_eq_sections,1
hapuku_dsp,bench_latency_cycles,22
hapuku_dsp,cell_area_um2,608118
hapuku_dsp,core_area_um2,1.58044e+06
hapuku_dsp,die_area_um2,1.637e+06
hapuku_dsp,excepted_endpoints,785
hapuku_dsp,exceptions,18
hapuku_dsp,hold_slack_ns,0.069393
hapuku_dsp,latency_over_bound_cycles,-1
hapuku_dsp,latency_spread_cycles,0
hapuku_dsp,max_delays_ns,85.3755
hapuku_dsp,period_ns,7.3814
hapuku_dsp,power_mw,32.9527
hapuku_dsp,setup_slack_ns,0.454445
hapuku_dsp,synth_cells,32070
hapuku_dsp,timed_endpoints,22517
hapuku_dsp,wire_length_um,1.89811e+06
hapuku_dsp_48k,bench_cycles_per_frame,12
hapuku_dsp_48k,bench_eq_sections,1
hapuku_dsp_48k,bench_latency_cycles,22
hapuku_dsp_48k,cell_area_um2,662387
hapuku_dsp_48k,core_area_um2,1.58044e+06
hapuku_dsp_48k,die_area_um2,1.637e+06
hapuku_dsp_48k,excepted_endpoints,785
hapuku_dsp_48k,exceptions,18
hapuku_dsp_48k,free_core_utilization_pct,55.9195
hapuku_dsp_48k,hold_slack_ns,0.00182
hapuku_dsp_48k,latency_over_bound_cycles,-1
hapuku_dsp_48k,latency_spread_cycles,0
hapuku_dsp_48k,max_delays_ns,85.5961
hapuku_dsp_48k,period_ns,6.7816
hapuku_dsp_48k,power_mw,37.4659
hapuku_dsp_48k,setup_slack_ns,0.225088
hapuku_dsp_48k,synth_cells,34622
hapuku_dsp_48k,timed_endpoints,25587
hapuku_dsp_48k,wire_length_um,2.10888e+06
hapuku_dsp_48k_r2,bench_cycles_per_frame,12
hapuku_dsp_48k_r2,bench_eq_sections,1
hapuku_dsp_48k_r2,bench_latency_cycles,22
hapuku_dsp_48k_r2,cell_area_um2,662646
hapuku_dsp_48k_r2,core_area_um2,1.58044e+06
hapuku_dsp_48k_r2,die_area_um2,1.637e+06
hapuku_dsp_48k_r2,excepted_endpoints,785
hapuku_dsp_48k_r2,exceptions,18
hapuku_dsp_48k_r2,free_core_utilization_pct,55.9414
hapuku_dsp_48k_r2,hold_slack_ns,0.002414
hapuku_dsp_48k_r2,latency_over_bound_cycles,-1
hapuku_dsp_48k_r2,latency_spread_cycles,0
hapuku_dsp_48k_r2,max_delays_ns,85.5948
hapuku_dsp_48k_r2,period_ns,6.7816
hapuku_dsp_48k_r2,power_mw,37.4878
hapuku_dsp_48k_r2,setup_slack_ns,0.220545
hapuku_dsp_48k_r2,synth_cells,34247
hapuku_dsp_48k_r2,timed_endpoints,25599
hapuku_dsp_48k_r2,wire_length_um,2.11128e+06
hapuku_dsp_final,bench_cycles_per_frame,12
hapuku_dsp_final,bench_eq_sections,1
hapuku_dsp_final,bench_latency_cycles,22
hapuku_dsp_final,cell_area_um2,649938
hapuku_dsp_final,core_area_um2,1.58044e+06
hapuku_dsp_final,die_area_um2,1.637e+06
hapuku_dsp_final,excepted_endpoints,785
hapuku_dsp_final,exceptions,18
hapuku_dsp_final,free_core_utilization_pct,54.8686
hapuku_dsp_final,hold_slack_ns,0.071441
hapuku_dsp_final,latency_over_bound_cycles,-1
hapuku_dsp_final,latency_spread_cycles,0
hapuku_dsp_final,max_delays_ns,85.6017
hapuku_dsp_final,period_ns,7.3814
hapuku_dsp_final,power_mw,33.713
hapuku_dsp_final,setup_slack_ns,0.281548
hapuku_dsp_final,synth_cells,33067
hapuku_dsp_final,timed_endpoints,25587
hapuku_dsp_final,wire_length_um,2.01625e+06
hapuku_dsp_final_r2,bench_cycles_per_frame,12
hapuku_dsp_final_r2,bench_eq_sections,1
hapuku_dsp_final_r2,bench_latency_cycles,22
hapuku_dsp_final_r2,cell_area_um2,650205
hapuku_dsp_final_r2,core_area_um2,1.58044e+06
hapuku_dsp_final_r2,die_area_um2,1.637e+06
hapuku_dsp_final_r2,excepted_endpoints,785
hapuku_dsp_final_r2,exceptions,18
hapuku_dsp_final_r2,free_core_utilization_pct,54.8911
hapuku_dsp_final_r2,hold_slack_ns,0.071439
hapuku_dsp_final_r2,latency_over_bound_cycles,-1
hapuku_dsp_final_r2,latency_spread_cycles,0
hapuku_dsp_final_r2,max_delays_ns,85.6022
hapuku_dsp_final_r2,period_ns,7.3814
hapuku_dsp_final_r2,power_mw,33.7354
hapuku_dsp_final_r2,setup_slack_ns,0.276686
hapuku_dsp_final_r2,synth_cells,33194
hapuku_dsp_final_r2,timed_endpoints,25599
hapuku_dsp_final_r2,wire_length_um,2.01925e+06
