name,figure,value
bam,bench_bank_latency,3
bam,bench_bank_latency_spread,0
bam,bench_msba_cycles,170
bam,bench_msba_cycles_bank0_sets,193
bam,bench_msba_cycles_last_eight,193
bam,bench_msba_cycles_last_four,182
bam,cell_area_um2,20086.9
bam,core_area_um2,101339
bam,die_area_um2,101339
bam,excepted_endpoints,2032
bam,exceptions,15
bam,hold_slack_ns,0.011305
bam,max_delays_ns,1.5
bam,period_ns,1.04167
bam,power_mw,112.991
bam,setup_slack_ns,0.014998
bam,synth_cells,101664
bam,timed_endpoints,114921
bam,wire_length_um,1.72621e+06
