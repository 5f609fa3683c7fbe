name,figure,value
paca_vmu,bench_vectors_per_cycle,0.8532
paca_vmu,cell_area_um2,10796.8
paca_vmu,core_area_um2,199410
paca_vmu,die_area_um2,200380
paca_vmu,die_aspect,1.19979
paca_vmu,excepted_endpoints,4
paca_vmu,exceptions,3
paca_vmu,hold_slack_ns,-0.008566
paca_vmu,max_delays_ns,0.5
paca_vmu,period_ns,1.111
paca_vmu,power_mw,262.413
paca_vmu,setup_slack_ns,-0.050172
paca_vmu,synth_cells,46724
paca_vmu,timed_endpoints,101692
paca_vmu,wire_length_um,2.70248e+06
vmu_slice,bench_vectors_per_cycle,0.8392
vmu_slice,cell_area_um2,2021.12
vmu_slice,core_area_um2,8030.66
vmu_slice,die_area_um2,8262.78
vmu_slice,excepted_endpoints,0
vmu_slice,exceptions,1
vmu_slice,hold_slack_ns,0.008883
vmu_slice,period_ns,1.111
vmu_slice,power_mw,25.3514
vmu_slice,setup_slack_ns,0.00983
vmu_slice,synth_cells,10426
vmu_slice,timed_endpoints,7658
vmu_slice,wire_length_um,180594
