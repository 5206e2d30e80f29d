name,figure,value
mce_tile,bench_idle_begin_ns,148822
mce_tile,bench_idle_config_writes,28
mce_tile,bench_idle_cycles,2290
mce_tile,bench_idle_end_ns,168292
mce_tile,bench_idle_host_beats,0
mce_tile,bench_idle_register_accesses,28
mce_tile,bench_sustained_begin_ns,84643
mce_tile,bench_sustained_cycles,4363
mce_tile,bench_sustained_end_ns,121729
mce_tile,bench_sustained_host_beats,0
mce_tile,bench_sustained_register_accesses,1
mce_tile,bench_sustained_site_updates,262144
mce_tile,bench_sustained_spin_flips,59825
mce_tile,bench_sweep_cycles,1090
mce_tile,cell_area_um2,332621
mce_tile,core_area_um2,569609
mce_tile,die_area_um2,595758
mce_tile,excepted_endpoints,0
mce_tile,exceptions,11
mce_tile,hold_slack_ns,0.075354
mce_tile,period_ns,8.5
mce_tile,power_mw,30.5095
mce_tile,setup_slack_ns,0.425048
mce_tile,synth_cells,17222
mce_tile,timed_endpoints,22741
mce_tile,wire_length_um,1.21669e+06
mce_tile_eco,bench_idle_begin_ns,148822
mce_tile_eco,bench_idle_config_writes,28
mce_tile_eco,bench_idle_cycles,2290
mce_tile_eco,bench_idle_end_ns,168292
mce_tile_eco,bench_idle_host_beats,0
mce_tile_eco,bench_idle_register_accesses,28
mce_tile_eco,bench_sustained_begin_ns,84643
mce_tile_eco,bench_sustained_cycles,4363
mce_tile_eco,bench_sustained_end_ns,121729
mce_tile_eco,bench_sustained_host_beats,0
mce_tile_eco,bench_sustained_register_accesses,1
mce_tile_eco,bench_sustained_site_updates,262144
mce_tile_eco,bench_sustained_spin_flips,59825
mce_tile_eco,bench_sweep_cycles,1090
mce_tile_eco,cell_area_um2,332621
mce_tile_eco,core_area_um2,569609
mce_tile_eco,die_area_um2,595758
mce_tile_eco,excepted_endpoints,0
mce_tile_eco,exceptions,11
mce_tile_eco,hold_slack_ns,0.075387
mce_tile_eco,period_ns,8.5
mce_tile_eco,power_mw,30.5138
mce_tile_eco,setup_slack_ns,0.42938
mce_tile_eco,synth_cells,17104
mce_tile_eco,timed_endpoints,22741
mce_tile_eco,wire_length_um,1.21898e+06
mce_top,bench_idle_begin_ns,148822
mce_top,bench_idle_config_writes,28
mce_top,bench_idle_cycles,2290
mce_top,bench_idle_end_ns,168292
mce_top,bench_idle_host_beats,0
mce_top,bench_idle_register_accesses,28
mce_top,bench_sustained_begin_ns,84643
mce_top,bench_sustained_cycles,4363
mce_top,bench_sustained_end_ns,121729
mce_top,bench_sustained_host_beats,0
mce_top,bench_sustained_register_accesses,1
mce_top,bench_sustained_site_updates,262144
mce_top,bench_sustained_spin_flips,59825
mce_top,bench_sweep_cycles,1090
mce_top,cell_area_um2,400707
mce_top,core_area_um2,3.3847e+06
mce_top,die_area_um2,5.97186e+06
mce_top,excepted_endpoints,632
mce_top,exceptions,34
mce_top,hold_slack_ns,0.068984
mce_top,max_delays_ns,68.5
mce_top,period_ns,8.5
mce_top,power_mw,174.642
mce_top,setup_slack_ns,1.0598
mce_top,synth_cells,8281
mce_top,timed_endpoints,40602
mce_top,wire_length_um,2.61723e+06
mce_top_eco,bench_idle_begin_ns,148822
mce_top_eco,bench_idle_config_writes,28
mce_top_eco,bench_idle_cycles,2290
mce_top_eco,bench_idle_end_ns,168292
mce_top_eco,bench_idle_host_beats,0
mce_top_eco,bench_idle_register_accesses,28
mce_top_eco,bench_sustained_begin_ns,84643
mce_top_eco,bench_sustained_cycles,4363
mce_top_eco,bench_sustained_end_ns,121729
mce_top_eco,bench_sustained_host_beats,0
mce_top_eco,bench_sustained_register_accesses,1
mce_top_eco,bench_sustained_site_updates,262144
mce_top_eco,bench_sustained_spin_flips,59825
mce_top_eco,bench_sweep_cycles,1090
mce_top_eco,cell_area_um2,400707
mce_top_eco,core_area_um2,3.3847e+06
mce_top_eco,die_area_um2,5.97186e+06
mce_top_eco,excepted_endpoints,632
mce_top_eco,exceptions,34
mce_top_eco,hold_slack_ns,0.068984
mce_top_eco,max_delays_ns,68.5
mce_top_eco,period_ns,8.5
mce_top_eco,power_mw,174.651
mce_top_eco,setup_slack_ns,1.06005
mce_top_eco,synth_cells,8276
mce_top_eco,timed_endpoints,40607
mce_top_eco,wire_length_um,2.61754e+06
