name,figure,value
sae,bench_burst_beats_per_cycle,1
sae,bench_cycles,566
sae,bench_updates_per_cycle,2.714
sae,cell_area_um2,12726.6
sae,core_area_um2,40184
sae,die_area_um2,41067
sae,excepted_endpoints,212
sae,exceptions,20
sae,hold_slack_ns,0.002236
sae,max_delays_ns,11.25
sae,period_ns,1.25
sae,power_mw,65.5722
sae,setup_slack_ns,0.045402
sae,synth_cells,59549
sae,timed_endpoints,173555
sae,wire_length_um,586847
