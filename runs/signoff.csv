name,figure,value
bam,bench_bank_latency,3
bam,bench_bank_latency_spread,0
bam,bench_msba_cycles,161
bam,bench_msba_cycles_bank0_sets,166
bam,bench_msba_cycles_last_eight,168
bam,bench_msba_cycles_last_four,165
bam,bench_msba_port_cycles,164
bam,bench_msba_port_cycles_bank0_sets,167
bam,bench_msba_port_cycles_last_eight,189
bam,bench_msba_port_cycles_last_four,175
bam,cell_area_um2,24319.3
bam,core_area_um2,101339
bam,die_area_um2,101339
bam,excepted_endpoints,2036
bam,exceptions,15
bam,hold_slack_ns,0.011765
bam,max_delays_ns,1.5
bam,period_ns,1.04167
bam,power_mw,128.33
bam,setup_slack_ns,0.027779
bam,synth_cells,131315
bam,timed_endpoints,130263
bam,wire_length_um,2.14403e+06
bam-eco,bench_bank_latency,3
bam-eco,bench_bank_latency_spread,0
bam-eco,bench_msba_cycles,177
bam-eco,bench_msba_cycles_bank0_sets,186
bam-eco,bench_msba_cycles_last_eight,198
bam-eco,bench_msba_cycles_last_four,182
bam-eco,bench_msba_port_cycles,170
bam-eco,bench_msba_port_cycles_bank0_sets,186
bam-eco,bench_msba_port_cycles_last_eight,196
bam-eco,bench_msba_port_cycles_last_four,181
bam-eco,cell_area_um2,20049.6
bam-eco,core_area_um2,101339
bam-eco,die_area_um2,101339
bam-eco,excepted_endpoints,2036
bam-eco,exceptions,15
bam-eco,hold_slack_ns,0.012017
bam-eco,max_delays_ns,1.5
bam-eco,period_ns,1.04167
bam-eco,power_mw,114.08
bam-eco,setup_slack_ns,0.036629
bam-eco,synth_cells,106769
bam-eco,timed_endpoints,118537
bam-eco,wire_length_um,1.76217e+06
