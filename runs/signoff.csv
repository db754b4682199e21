name,figure,value
stc_tile,bench_dense_macs_per_cycle,1024
stc_tile,cell_area_um2,2630.93
stc_tile,core_area_um2,4890.2
stc_tile,die_area_um2,5196.97
stc_tile,excepted_endpoints,0
stc_tile,exceptions,3
stc_tile,hold_slack_ns,0.007809
stc_tile,period_ns,0.8333
stc_tile,power_mw,9.60402
stc_tile,setup_slack_ns,0.004544
stc_tile,synth_cells,19480
stc_tile,timed_endpoints,7621
stc_tile,wire_length_um,101263
