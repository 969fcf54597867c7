name,figure,value
otter_cre,bench_chunk_interval_cycles,4
otter_cre,bench_input_stall_cycles,0
otter_cre,cell_area_um2,5528.71
otter_cre,core_area_um2,12135.2
otter_cre,die_area_um2,13105.7
otter_cre,excepted_endpoints,588
otter_cre,exceptions,15
otter_cre,hold_slack_ns,0.009225
otter_cre,max_delays_ns,11.25
otter_cre,period_ns,1.25
otter_cre,power_mw,59.8595
otter_cre,setup_slack_ns,0.033365
otter_cre,synth_cells,28002
otter_cre,timed_endpoints,30654
otter_cre,wire_length_um,213380
otter_cre_900,bench_chunk_interval_cycles,4
otter_cre_900,bench_input_stall_cycles,0
otter_cre_900,cell_area_um2,5570.11
otter_cre_900,core_area_um2,12135.2
otter_cre_900,die_area_um2,13105.7
otter_cre_900,excepted_endpoints,588
otter_cre_900,exceptions,15
otter_cre_900,hold_slack_ns,0.00866
otter_cre_900,max_delays_ns,11.111
otter_cre_900,period_ns,1.111
otter_cre_900,power_mw,67.2295
otter_cre_900,setup_slack_ns,0.0401
otter_cre_900,synth_cells,28224
otter_cre_900,timed_endpoints,30654
otter_cre_900,wire_length_um,209905
otter_cre_counters_800,bench_chunk_interval_cycles,4
otter_cre_counters_800,bench_input_stall_cycles,0
otter_cre_counters_800,cell_area_um2,5570.11
otter_cre_counters_800,core_area_um2,12135.2
otter_cre_counters_800,die_area_um2,13105.7
otter_cre_counters_800,excepted_endpoints,588
otter_cre_counters_800,exceptions,15
otter_cre_counters_800,hold_slack_ns,0.00866
otter_cre_counters_800,max_delays_ns,11.25
otter_cre_counters_800,period_ns,1.25
otter_cre_counters_800,power_mw,60.0541
otter_cre_counters_800,setup_slack_ns,0.179099
otter_cre_counters_800,synth_cells,28214
otter_cre_counters_800,timed_endpoints,30654
otter_cre_counters_800,wire_length_um,210555
otter_cre_counters_900,bench_chunk_interval_cycles,4
otter_cre_counters_900,bench_input_stall_cycles,0
otter_cre_counters_900,cell_area_um2,5570.11
otter_cre_counters_900,core_area_um2,12135.2
otter_cre_counters_900,die_area_um2,13105.7
otter_cre_counters_900,excepted_endpoints,588
otter_cre_counters_900,exceptions,15
otter_cre_counters_900,hold_slack_ns,0.00866
otter_cre_counters_900,max_delays_ns,11.111
otter_cre_counters_900,period_ns,1.111
otter_cre_counters_900,power_mw,67.2306
otter_cre_counters_900,setup_slack_ns,0.040099
otter_cre_counters_900,synth_cells,28214
otter_cre_counters_900,timed_endpoints,30654
otter_cre_counters_900,wire_length_um,210555
otter_cre_e5m2_sat,bench_chunk_interval_cycles,4
otter_cre_e5m2_sat,bench_input_stall_cycles,0
otter_cre_e5m2_sat,cell_area_um2,5543.05
otter_cre_e5m2_sat,core_area_um2,12135.2
otter_cre_e5m2_sat,die_area_um2,13105.7
otter_cre_e5m2_sat,excepted_endpoints,588
otter_cre_e5m2_sat,exceptions,15
otter_cre_e5m2_sat,hold_slack_ns,0.009225
otter_cre_e5m2_sat,max_delays_ns,11.25
otter_cre_e5m2_sat,period_ns,1.25
otter_cre_e5m2_sat,power_mw,59.8718
otter_cre_e5m2_sat,setup_slack_ns,0.033245
otter_cre_e5m2_sat,synth_cells,28071
otter_cre_e5m2_sat,timed_endpoints,30654
otter_cre_e5m2_sat,wire_length_um,214971
otter_cre_power_800,bench_chunk_interval_cycles,4
otter_cre_power_800,bench_input_stall_cycles,0
otter_cre_power_800,cell_area_um2,5329.35
otter_cre_power_800,core_area_um2,12135.2
otter_cre_power_800,die_area_um2,13105.7
otter_cre_power_800,excepted_endpoints,588
otter_cre_power_800,exceptions,15
otter_cre_power_800,hold_slack_ns,0.008291
otter_cre_power_800,max_delays_ns,11.25
otter_cre_power_800,period_ns,1.25
otter_cre_power_800,power_mw,30.474
otter_cre_power_800,setup_slack_ns,0.193346
otter_cre_power_800,synth_cells,28333
otter_cre_power_800,timed_endpoints,30046
otter_cre_power_800,wire_length_um,212634
otter_cre_power_900,bench_chunk_interval_cycles,4
otter_cre_power_900,bench_input_stall_cycles,0
otter_cre_power_900,cell_area_um2,5329.35
otter_cre_power_900,core_area_um2,12135.2
otter_cre_power_900,die_area_um2,13105.7
otter_cre_power_900,excepted_endpoints,588
otter_cre_power_900,exceptions,15
otter_cre_power_900,hold_slack_ns,0.008291
otter_cre_power_900,max_delays_ns,11.111
otter_cre_power_900,period_ns,1.111
otter_cre_power_900,power_mw,33.5778
otter_cre_power_900,setup_slack_ns,0.054346
otter_cre_power_900,synth_cells,28333
otter_cre_power_900,timed_endpoints,30046
otter_cre_power_900,wire_length_um,212634
otter_cre_repair_800,bench_chunk_interval_cycles,4
otter_cre_repair_800,bench_input_stall_cycles,0
otter_cre_repair_800,cell_area_um2,5275.01
otter_cre_repair_800,core_area_um2,12135.2
otter_cre_repair_800,die_area_um2,13105.7
otter_cre_repair_800,excepted_endpoints,588
otter_cre_repair_800,exceptions,15
otter_cre_repair_800,hold_slack_ns,0.009354
otter_cre_repair_800,max_delays_ns,11.25
otter_cre_repair_800,period_ns,1.25
otter_cre_repair_800,power_mw,30.6104
otter_cre_repair_800,setup_slack_ns,0.160663
otter_cre_repair_800,synth_cells,28022
otter_cre_repair_800,timed_endpoints,30044
otter_cre_repair_800,wire_length_um,220838
otter_cre_repair_900,bench_chunk_interval_cycles,4
otter_cre_repair_900,bench_input_stall_cycles,0
otter_cre_repair_900,cell_area_um2,5275.01
otter_cre_repair_900,core_area_um2,12135.2
otter_cre_repair_900,die_area_um2,13105.7
otter_cre_repair_900,excepted_endpoints,588
otter_cre_repair_900,exceptions,15
otter_cre_repair_900,hold_slack_ns,0.009354
otter_cre_repair_900,max_delays_ns,11.111
otter_cre_repair_900,period_ns,1.111
otter_cre_repair_900,power_mw,33.7372
otter_cre_repair_900,setup_slack_ns,0.021663
otter_cre_repair_900,synth_cells,28022
otter_cre_repair_900,timed_endpoints,30044
otter_cre_repair_900,wire_length_um,220838
otter_cre_s32,bench_chunk_interval_cycles,4
otter_cre_s32,bench_input_stall_cycles,0
otter_cre_s32,cell_area_um2,4293.74
otter_cre_s32,core_area_um2,9872.41
otter_cre_s32,die_area_um2,10749.5
otter_cre_s32,excepted_endpoints,588
otter_cre_s32,exceptions,15
otter_cre_s32,hold_slack_ns,0.005436
otter_cre_s32,max_delays_ns,11.25
otter_cre_s32,period_ns,1.25
otter_cre_s32,power_mw,30.1288
otter_cre_s32,setup_slack_ns,0.032326
otter_cre_s32,synth_cells,22935
otter_cre_s32,timed_endpoints,24654
otter_cre_s32,wire_length_um,162546
otter_cre_s32_peak,bench_chunk_interval_cycles,4
otter_cre_s32_peak,bench_input_stall_cycles,0
otter_cre_s32_peak,cell_area_um2,4293.74
otter_cre_s32_peak,core_area_um2,9872.41
otter_cre_s32_peak,die_area_um2,10749.5
otter_cre_s32_peak,excepted_endpoints,588
otter_cre_s32_peak,exceptions,15
otter_cre_s32_peak,hold_slack_ns,0.005435
otter_cre_s32_peak,max_delays_ns,11.25
otter_cre_s32_peak,period_ns,1.25
otter_cre_s32_peak,power_mw,29.9402
otter_cre_s32_peak,setup_slack_ns,0.0323
otter_cre_s32_peak,synth_cells,23051
otter_cre_s32_peak,timed_endpoints,24666
otter_cre_s32_peak,wire_length_um,165283
otter_cre_s32_repair,bench_chunk_interval_cycles,4
otter_cre_s32_repair,bench_input_stall_cycles,0
otter_cre_s32_repair,cell_area_um2,4293.5
otter_cre_s32_repair,core_area_um2,9872.41
otter_cre_s32_repair,die_area_um2,10749.5
otter_cre_s32_repair,excepted_endpoints,588
otter_cre_s32_repair,exceptions,15
otter_cre_s32_repair,hold_slack_ns,0.009342
otter_cre_s32_repair,max_delays_ns,11.25
otter_cre_s32_repair,period_ns,1.25
otter_cre_s32_repair,power_mw,30.0728
otter_cre_s32_repair,setup_slack_ns,0.072425
otter_cre_s32_repair,synth_cells,22949
otter_cre_s32_repair,timed_endpoints,24680
otter_cre_s32_repair,wire_length_um,165079
