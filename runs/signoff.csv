name,figure,value
rtr_fabric,bench_axis_beats_per_cycle,1
rtr_fabric,bench_cycles,3443
rtr_fabric,bench_steady_end_ns,1431.9
rtr_fabric,bench_steady_start_ns,59.1
rtr_fabric,bench_virus_from_ns,1557.29
rtr_fabric,bench_virus_to_ns,2427.78
rtr_fabric,cell_area_um2,2560.36
rtr_fabric,core_area_um2,90664.4
rtr_fabric,die_area_um2,90946.9
rtr_fabric,excepted_endpoints,0
rtr_fabric,exceptions,2
rtr_fabric,hold_slack_ns,0.00797
rtr_fabric,period_ns,0.833
rtr_fabric,power_mw,166.73
rtr_fabric,setup_slack_ns,0.010117
rtr_fabric,synth_cells,12227
rtr_fabric,timed_endpoints,31752
rtr_fabric,wire_length_um,133865
rtr_fabric_eco,bench_axis_beats_per_cycle,1
rtr_fabric_eco,bench_cycles,3443
rtr_fabric_eco,bench_steady_end_ns,1528.2
rtr_fabric_eco,bench_steady_start_ns,63.1
rtr_fabric_eco,bench_virus_from_ns,1661.99
rtr_fabric_eco,bench_virus_to_ns,2590.99
rtr_fabric_eco,cell_area_um2,2505.57
rtr_fabric_eco,core_area_um2,90664.4
rtr_fabric_eco,die_area_um2,90946.9
rtr_fabric_eco,excepted_endpoints,0
rtr_fabric_eco,exceptions,2
rtr_fabric_eco,hold_slack_ns,0.005039
rtr_fabric_eco,period_ns,0.889
rtr_fabric_eco,power_mw,156.144
rtr_fabric_eco,setup_slack_ns,0.020546
rtr_fabric_eco,synth_cells,12227
rtr_fabric_eco,timed_endpoints,21168
rtr_fabric_eco,wire_length_um,133737
rtr_tile,bench_cycles,1634
rtr_tile,bench_port_flits_per_cycle,1
rtr_tile,bench_virus_from_ns,168.266
rtr_tile,bench_virus_to_ns,1167.87
rtr_tile,cell_area_um2,4536.32
rtr_tile,core_area_um2,8624.14
rtr_tile,die_area_um2,9038.21
rtr_tile,excepted_endpoints,0
rtr_tile,exceptions,2
rtr_tile,hold_slack_ns,0.000919
rtr_tile,period_ns,0.833
rtr_tile,power_mw,19.8603
rtr_tile,setup_slack_ns,0.0012
rtr_tile,synth_cells,24869
rtr_tile,timed_endpoints,31452
rtr_tile,wire_length_um,225054
rtr_tile_eco,bench_cycles,1634
rtr_tile_eco,bench_port_flits_per_cycle,1
rtr_tile_eco,bench_virus_from_ns,179.578
rtr_tile_eco,bench_virus_to_ns,1246.38
rtr_tile_eco,cell_area_um2,4487.18
rtr_tile_eco,core_area_um2,8624.14
rtr_tile_eco,die_area_um2,9038.21
rtr_tile_eco,excepted_endpoints,0
rtr_tile_eco,exceptions,2
rtr_tile_eco,hold_slack_ns,0.001412
rtr_tile_eco,period_ns,0.889
rtr_tile_eco,power_mw,18.6159
rtr_tile_eco,setup_slack_ns,0.001595
rtr_tile_eco,synth_cells,24667
rtr_tile_eco,timed_endpoints,20966
rtr_tile_eco,wire_length_um,222269
