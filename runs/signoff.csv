name,figure,value
sae,bench_burst_beats_per_cycle,1
sae,bench_cycles,566
sae,bench_reset_events_cases_missed,0
sae,bench_tport_reset_cases_missed,0
sae,bench_tport_review2_cases_missed,0
sae,bench_tport_review_cases_missed,0
sae,bench_updates_per_cycle,2.714
sae,cell_area_um2,12863.4
sae,core_area_um2,40184
sae,die_area_um2,41067
sae,excepted_endpoints,212
sae,exceptions,22
sae,hold_slack_ns,0.0039
sae,max_delays_ns,11.65
sae,period_ns,1.25
sae,power_mw,65.688
sae,setup_slack_ns,0.035312
sae,synth_cells,59978
sae,timed_endpoints,173571
sae,wire_length_um,619310
sae_eco1,bench_burst_beats_per_cycle,1
sae_eco1,bench_cycles,566
sae_eco1,bench_tport_reset_cases_missed,0
sae_eco1,bench_updates_per_cycle,2.714
sae_eco1,cell_area_um2,12726.6
sae_eco1,core_area_um2,40184
sae_eco1,die_area_um2,41067
sae_eco1,excepted_endpoints,212
sae_eco1,exceptions,20
sae_eco1,hold_slack_ns,0.002236
sae_eco1,max_delays_ns,11.25
sae_eco1,period_ns,1.25
sae_eco1,power_mw,65.5728
sae_eco1,setup_slack_ns,0.045402
sae_eco1,synth_cells,59581
sae_eco1,timed_endpoints,173555
sae_eco1,wire_length_um,587769
sae_eco2,bench_burst_beats_per_cycle,1
sae_eco2,bench_cycles,566
sae_eco2,bench_tport_reset_cases_missed,0
sae_eco2,bench_tport_review2_cases_missed,0
sae_eco2,bench_tport_review_cases_missed,0
sae_eco2,bench_updates_per_cycle,2.714
sae_eco2,cell_area_um2,12824.4
sae_eco2,core_area_um2,40184
sae_eco2,die_area_um2,41067
sae_eco2,excepted_endpoints,212
sae_eco2,exceptions,20
sae_eco2,hold_slack_ns,0.005843
sae_eco2,max_delays_ns,11.25
sae_eco2,period_ns,1.25
sae_eco2,power_mw,65.7683
sae_eco2,setup_slack_ns,0.075416
sae_eco2,synth_cells,59683
sae_eco2,timed_endpoints,173555
sae_eco2,wire_length_um,585849
