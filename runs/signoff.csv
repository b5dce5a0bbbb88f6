name,figure,value
bam,bench_bank_latency,3
bam,bench_bank_latency_spread,0
bam,bench_msba_cycles,177
bam,bench_msba_cycles_bank0_sets,186
bam,bench_msba_cycles_last_eight,198
bam,bench_msba_cycles_last_four,182
bam,bench_msba_port_cycles,170
bam,bench_msba_port_cycles_bank0_sets,186
bam,bench_msba_port_cycles_last_eight,196
bam,bench_msba_port_cycles_last_four,181
bam,cell_area_um2,21499.5
bam,core_area_um2,101339
bam,die_area_um2,101339
bam,excepted_endpoints,2036
bam,exceptions,15
bam,hold_slack_ns,0.011601
bam,max_delays_ns,1.5
bam,period_ns,1.04167
bam,power_mw,115.078
bam,setup_slack_ns,0.046488
bam,synth_cells,108473
bam,timed_endpoints,120561
bam,wire_length_um,1.81992e+06
