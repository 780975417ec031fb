name,figure,value
cde_head,bench_one_head_pixels_per_kcycle,4000
cde_head,bench_pixels_per_kcycle,8000
cde_head,cell_area_um2,6113.01
cde_head,core_area_um2,24435.6
cde_head,die_area_um2,25117.9
cde_head,excepted_endpoints,0
cde_head,exceptions,1
cde_head,hold_slack_ns,0.0073
cde_head,period_ns,0.8889
cde_head,power_mw,39.617
cde_head,setup_slack_ns,0.003058
cde_head,synth_cells,38216
cde_head,timed_endpoints,37692
cde_head,wire_length_um,328905
