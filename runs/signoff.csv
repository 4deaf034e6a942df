name,figure,value
faial_det,bench_aborted_passes_per_sector,0
faial_det,bench_completed_passes_per_sector,2
faial_det,bench_cycles,235421
faial_det,bench_detected_passes_per_sector,2
faial_det,bench_idle_from_ns,445.1
faial_det,bench_idle_to_ns,20445.1
faial_det,bench_pool_passes_per_sector,2.219
faial_det,bench_steady_from_ns,80004.9
faial_det,bench_steady_to_ns,276564
faial_det,cell_area_um2,26817
faial_det,core_area_um2,146051
faial_det,die_area_um2,149465
faial_det,excepted_endpoints,21702
faial_det,exceptions,40
faial_det,hold_slack_ns,0.001461
faial_det,max_delays_ns,11.176
faial_det,period_ns,1.176
faial_det,power_mw,103.214
faial_det,setup_slack_ns,0.016908
faial_det,synth_cells,139577
faial_det,timed_endpoints,227408
faial_det,wire_length_um,1.48274e+06
