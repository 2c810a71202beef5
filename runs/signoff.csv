name,figure,value
arbon_ekd,bench_limb_cycles,32768
arbon_ekd,bench_tile_latency_cycles,4
arbon_ekd,cell_area_um2,9978.51
arbon_ekd,core_area_um2,25404.6
arbon_ekd,die_area_um2,26828.8
arbon_ekd,excepted_endpoints,0
arbon_ekd,exceptions,1
arbon_ekd,hold_slack_ns,0.009041
arbon_ekd,period_ns,1
arbon_ekd,power_mw,51.0801
arbon_ekd,setup_slack_ns,0.082369
arbon_ekd,synth_cells,55243
arbon_ekd,timed_endpoints,65144
arbon_ekd,wire_length_um,575624
arbon_ekd_1g2,bench_limb_cycles,32768
arbon_ekd_1g2,bench_tile_latency_cycles,4
arbon_ekd_1g2,cell_area_um2,10025.9
arbon_ekd_1g2,core_area_um2,25404.6
arbon_ekd_1g2,die_area_um2,26828.8
arbon_ekd_1g2,excepted_endpoints,0
arbon_ekd_1g2,exceptions,1
arbon_ekd_1g2,hold_slack_ns,-0.004774
arbon_ekd_1g2,period_ns,0.833
arbon_ekd_1g2,power_mw,61.2619
arbon_ekd_1g2,setup_slack_ns,0.019912
arbon_ekd_1g2,synth_cells,55258
arbon_ekd_1g2,timed_endpoints,65144
arbon_ekd_1g2,wire_length_um,582156
arbon_ekd_eco,bench_limb_cycles,32768
arbon_ekd_eco,bench_tile_latency_cycles,4
arbon_ekd_eco,cell_area_um2,9978.64
arbon_ekd_eco,core_area_um2,25404.6
arbon_ekd_eco,die_area_um2,26828.8
arbon_ekd_eco,excepted_endpoints,0
arbon_ekd_eco,exceptions,1
arbon_ekd_eco,hold_slack_ns,0.009041
arbon_ekd_eco,period_ns,1
arbon_ekd_eco,power_mw,51.0801
arbon_ekd_eco,setup_slack_ns,0.082344
arbon_ekd_eco,synth_cells,55259
arbon_ekd_eco,timed_endpoints,65144
arbon_ekd_eco,wire_length_um,575646
