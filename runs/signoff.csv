name,figure,value
stc_core,bench_dense_macs_per_cycle,1024
stc_core,cell_area_um2,7860.59
stc_core,core_area_um2,154119
stc_core,die_area_um2,155820
stc_core,excepted_endpoints,8
stc_core,exceptions,6
stc_core,hold_slack_ns,0.005025
stc_core,max_delays_ns,0.4
stc_core,period_ns,0.8333
stc_core,power_mw,201.151
stc_core,setup_slack_ns,0.01017
stc_core,synth_cells,41497
stc_core,timed_endpoints,54550
stc_core,wire_length_um,638430
stc_tile,bench_dense_macs_per_cycle,1024
stc_tile,cell_area_um2,2680.26
stc_tile,core_area_um2,4928.04
stc_tile,die_area_um2,5235.97
stc_tile,excepted_endpoints,0
stc_tile,exceptions,3
stc_tile,hold_slack_ns,0.007723
stc_tile,period_ns,0.8333
stc_tile,power_mw,9.61146
stc_tile,setup_slack_ns,0.0173
stc_tile,synth_cells,20147
stc_tile,timed_endpoints,7624
stc_tile,wire_length_um,102945
