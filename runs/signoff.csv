name,figure,value
vmu_slice,bench_vectors_per_cycle,0.8532
vmu_slice,cell_area_um2,1875.24
vmu_slice,core_area_um2,8030.66
vmu_slice,die_area_um2,8262.78
vmu_slice,excepted_endpoints,0
vmu_slice,exceptions,1
vmu_slice,hold_slack_ns,0.008511
vmu_slice,period_ns,1.111
vmu_slice,power_mw,24.7906
vmu_slice,setup_slack_ns,0.009637
vmu_slice,synth_cells,10426
vmu_slice,timed_endpoints,7658
vmu_slice,wire_length_um,178779
