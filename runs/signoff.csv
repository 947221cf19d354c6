name,figure,value
khamsin_vtx,bench_add_bytes_per_kcycle,648
khamsin_vtx,bench_workload_end_ns,4.83749e+06
khamsin_vtx,cell_area_um2,654421
khamsin_vtx,core_area_um2,3.68808e+06
khamsin_vtx,die_area_um2,3.77348e+06
khamsin_vtx,excepted_endpoints,12778
khamsin_vtx,exceptions,28
khamsin_vtx,hold_slack_ns,0.02926
khamsin_vtx,max_delays_ns,56.333
khamsin_vtx,period_ns,8.333
khamsin_vtx,power_mw,61.4231
khamsin_vtx,setup_slack_ns,0.294332
khamsin_vtx,synth_cells,24289
khamsin_vtx,timed_endpoints,51466
khamsin_vtx,wire_length_um,2.74332e+06
khamsin_vtx_realign,bench_add_bytes_per_kcycle,648
khamsin_vtx_realign,bench_workload_end_ns,4.83749e+06
khamsin_vtx_realign,cell_area_um2,681752
khamsin_vtx_realign,core_area_um2,3.68808e+06
khamsin_vtx_realign,die_area_um2,3.77348e+06
khamsin_vtx_realign,excepted_endpoints,12152
khamsin_vtx_realign,exceptions,24
khamsin_vtx_realign,hold_slack_ns,0.023837
khamsin_vtx_realign,max_delays_ns,56.333
khamsin_vtx_realign,period_ns,8.333
khamsin_vtx_realign,power_mw,64.2966
khamsin_vtx_realign,setup_slack_ns,0.530245
khamsin_vtx_realign,synth_cells,23964
khamsin_vtx_realign,timed_endpoints,45119
khamsin_vtx_realign,wire_length_um,3.34179e+06
