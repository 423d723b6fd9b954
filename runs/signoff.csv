name,figure,value
cuscus_teq,bench_mixed_48_tone_cycles,32
cuscus_teq,bench_mixed_tone_cycles,32.63
cuscus_teq,bench_second_pass_tone_cycles,32
cuscus_teq,bench_tone_cycles,32
cuscus_teq,cell_area_um2,21227.5
cuscus_teq,core_area_um2,221389
cuscus_teq,die_area_um2,225719
cuscus_teq,excepted_endpoints,1736
cuscus_teq,exceptions,20
cuscus_teq,hold_slack_ns,0.006032
cuscus_teq,max_delays_ns,13.352
cuscus_teq,period_ns,1.176
cuscus_teq,power_mw,264.841
cuscus_teq,setup_slack_ns,0.001417
cuscus_teq,synth_cells,121041
cuscus_teq,timed_endpoints,91667
cuscus_teq,wire_length_um,1.46203e+06
teq_partition,bench_mixed_48_tone_cycles,32
teq_partition,bench_mixed_tone_cycles,32.63
teq_partition,bench_second_pass_tone_cycles,32
teq_partition,bench_tone_cycles,32
teq_partition,cell_area_um2,15123
teq_partition,core_area_um2,36515.2
teq_partition,die_area_um2,38218.9
teq_partition,excepted_endpoints,0
teq_partition,exceptions,2
teq_partition,hold_slack_ns,0.004236
teq_partition,period_ns,1.176
teq_partition,power_mw,46.825
teq_partition,setup_slack_ns,0.011196
teq_partition,synth_cells,93784
teq_partition,timed_endpoints,63816
teq_partition,wire_length_um,681114
