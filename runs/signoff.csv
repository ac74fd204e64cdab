name,figure,value
sae,bench_burst_beats_per_cycle,1
sae,bench_cycles,551
sae,bench_updates_per_cycle,2.788
sae,cell_area_um2,14928.3
sae,core_area_um2,40184
sae,die_area_um2,41067
sae,excepted_endpoints,212
sae,exceptions,20
sae,hold_slack_ns,0.008173
sae,max_delays_ns,11.25
sae,period_ns,1.25
sae,power_mw,88.6221
sae,setup_slack_ns,0.065877
sae,synth_cells,82319
sae,timed_endpoints,172947
sae,wire_length_um,728086
