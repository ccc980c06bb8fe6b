name,figure,value
corvo_jd,bench_lanes,6
corvo_jd,bench_slot_cycles,35780
corvo_jd,cell_area_um2,879166
corvo_jd,core_area_um2,8.5803e+06
corvo_jd,die_area_um2,8.64523e+06
corvo_jd,excepted_endpoints,20
corvo_jd,exceptions,10
corvo_jd,hold_slack_ns,0.023656
corvo_jd,max_delays_ns,79.999
corvo_jd,period_ns,13.333
corvo_jd,power_mw,163.943
corvo_jd,setup_slack_ns,0.107867
corvo_jd,slot_cycles_over_line,-2220
corvo_jd,synth_cells,74978
corvo_jd,timed_endpoints,29277
corvo_jd,wire_length_um,4.04967e+06
corvo_jd_eco,bench_lanes,6
corvo_jd_eco,bench_slot_cycles,35780
corvo_jd_eco,cell_area_um2,882752
corvo_jd_eco,core_area_um2,8.5803e+06
corvo_jd_eco,die_area_um2,8.64523e+06
corvo_jd_eco,eco_cells_changed,300
corvo_jd_eco,excepted_endpoints,22
corvo_jd_eco,exceptions,10
corvo_jd_eco,hold_slack_ns,0.023524
corvo_jd_eco,max_delays_ns,79.999
corvo_jd_eco,period_ns,13.333
corvo_jd_eco,power_mw,164.068
corvo_jd_eco,setup_slack_ns,0.093737
corvo_jd_eco,slot_cycles_over_line,-2220
corvo_jd_eco,synth_cells,75240
corvo_jd_eco,timed_endpoints,29292
corvo_jd_eco,wire_length_um,4.08606e+06
