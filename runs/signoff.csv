name,figure,value
sae,bench_burst_beats_per_cycle,1
sae,bench_cycles,551
sae,bench_updates_per_cycle,2.788
sae,cell_area_um2,14676.7
sae,core_area_um2,40184
sae,die_area_um2,41067
sae,excepted_endpoints,212
sae,exceptions,20
sae,hold_slack_ns,0.007481
sae,max_delays_ns,11.25
sae,period_ns,1.25
sae,power_mw,88.4915
sae,setup_slack_ns,0.064405
sae,synth_cells,82319
sae,timed_endpoints,172947
sae,wire_length_um,722024
