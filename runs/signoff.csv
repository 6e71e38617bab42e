name,figure,value
sbs,bench_cells_per_kcycle,1000
sbs,bench_latency_cycles,24
sbs,cell_area_um2,6268.26
sbs,core_area_um2,95376.1
sbs,die_area_um2,97081.8
sbs,excepted_endpoints,2580
sbs,exceptions,8
sbs,hold_slack_ns,0.005874
sbs,max_delays_ns,0.941
sbs,period_ns,0.941
sbs,power_mw,206.077
sbs,setup_slack_ns,0.005407
sbs,synth_cells,26815
sbs,timed_endpoints,38812
sbs,wire_length_um,775786
sbs_bank,cell_area_um2,2775.24
sbs_bank,core_area_um2,6198.72
sbs_bank,die_area_um2,6508.51
sbs_bank,excepted_endpoints,0
sbs_bank,exceptions,2
sbs_bank,hold_slack_ns,0.00414
sbs_bank,period_ns,0.941
sbs_bank,power_mw,22.1674
sbs_bank,setup_slack_ns,0.019262
sbs_bank,synth_cells,20602
sbs_bank,timed_endpoints,8820
sbs_bank,wire_length_um,128747
sbs_bank_eco,cell_area_um2,2790.96
sbs_bank_eco,core_area_um2,6198.72
sbs_bank_eco,die_area_um2,6508.51
sbs_bank_eco,excepted_endpoints,0
sbs_bank_eco,exceptions,2
sbs_bank_eco,hold_slack_ns,0.000565
sbs_bank_eco,period_ns,0.941
sbs_bank_eco,power_mw,22.0889
sbs_bank_eco,setup_slack_ns,0.012092
sbs_bank_eco,synth_cells,21136
sbs_bank_eco,timed_endpoints,8820
sbs_bank_eco,wire_length_um,131810
