name,figure,value
mce_tile,bench_idle_begin_ns,148822
mce_tile,bench_idle_end_ns,168292
mce_tile,bench_sustained_begin_ns,84643
mce_tile,bench_sustained_end_ns,121729
mce_tile,bench_sweep_cycles,1090
mce_tile,cell_area_um2,333178
mce_tile,core_area_um2,569609
mce_tile,die_area_um2,595758
mce_tile,excepted_endpoints,0
mce_tile,exceptions,5
mce_tile,hold_slack_ns,0.10166
mce_tile,period_ns,8.5
mce_tile,power_mw,35.2327
mce_tile,setup_slack_ns,0.46176
mce_tile,synth_cells,17142
mce_tile,timed_endpoints,11005
mce_tile,wire_length_um,1.26261e+06
mce_top,bench_idle_begin_ns,148822
mce_top,bench_idle_end_ns,168292
mce_top,bench_sustained_begin_ns,84643
mce_top,bench_sustained_end_ns,121729
mce_top,bench_sweep_cycles,1090
mce_top,cell_area_um2,396766
mce_top,core_area_um2,3.3847e+06
mce_top,die_area_um2,5.97186e+06
mce_top,excepted_endpoints,324
mce_top,exceptions,18
mce_top,hold_slack_ns,0.08543
mce_top,max_delays_ns,68.5
mce_top,period_ns,8.5
mce_top,power_mw,198.292
mce_top,setup_slack_ns,0.99415
mce_top,synth_cells,8555
mce_top,timed_endpoints,21413
mce_top,wire_length_um,2.5544e+06
