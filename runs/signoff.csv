name,figure,value
vmu_slice,bench_vectors_per_cycle,0.8532
vmu_slice,cell_area_um2,1665.59
vmu_slice,core_area_um2,8030.66
vmu_slice,die_area_um2,8262.78
vmu_slice,excepted_endpoints,0
vmu_slice,exceptions,1
vmu_slice,hold_slack_ns,-0.000475
vmu_slice,period_ns,1.111
vmu_slice,power_mw,24.085
vmu_slice,setup_slack_ns,0.031424
vmu_slice,synth_cells,10426
vmu_slice,timed_endpoints,7658
vmu_slice,wire_length_um,166343
