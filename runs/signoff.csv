name,figure,value
corvo_jd,bench_lanes,6
corvo_jd,bench_slot_cycles,35780
corvo_jd,cell_area_um2,873798
corvo_jd,core_area_um2,8.5803e+06
corvo_jd,die_area_um2,8.64523e+06
corvo_jd,excepted_endpoints,20
corvo_jd,exceptions,10
corvo_jd,hold_slack_ns,0.030778
corvo_jd,max_delays_ns,79.999
corvo_jd,period_ns,13.333
corvo_jd,power_mw,163.953
corvo_jd,setup_slack_ns,-1.3239
corvo_jd,slot_cycles_over_line,-2220
corvo_jd,synth_cells,74978
corvo_jd,timed_endpoints,29267
corvo_jd,wire_length_um,4.09962e+06
