name,figure,value
faial_det,bench_completed_passes_per_sector,1
faial_det,bench_cycles,188440
faial_det,bench_idle_from_ns,445.1
faial_det,bench_idle_to_ns,20445.1
faial_det,bench_pool_passes_per_sector,1.692
faial_det,bench_steady_from_ns,98454.8
faial_det,bench_steady_to_ns,221605
faial_det,cell_area_um2,21853.2
faial_det,core_area_um2,137817
faial_det,die_area_um2,141134
faial_det,excepted_endpoints,18570
faial_det,exceptions,40
faial_det,hold_slack_ns,-0.009863
faial_det,max_delays_ns,11.176
faial_det,period_ns,1.176
faial_det,power_mw,95.4598
faial_det,setup_slack_ns,0.029084
faial_det,synth_cells,102446
faial_det,timed_endpoints,173705
faial_det,wire_length_um,1.33558e+06
