name,figure,value
nyala_pmi,bench_report_cycles,46695
nyala_pmi,cell_area_um2,14658
nyala_pmi,core_area_um2,50409.5
nyala_pmi,die_area_um2,50925
nyala_pmi,excepted_endpoints,233
nyala_pmi,exceptions,11
nyala_pmi,hold_slack_ns,0.001446
nyala_pmi,max_delays_ns,5
nyala_pmi,period_ns,1
nyala_pmi,power_mw,53.24
nyala_pmi,setup_slack_ns,0.004277
nyala_pmi,synth_cells,105112
nyala_pmi,timed_endpoints,38270
nyala_pmi,wire_length_um,572198
nyala_pmi_eco,bench_report_cycles,46695
nyala_pmi_eco,cell_area_um2,14658
nyala_pmi_eco,core_area_um2,50409.5
nyala_pmi_eco,die_area_um2,50925
nyala_pmi_eco,excepted_endpoints,233
nyala_pmi_eco,exceptions,11
nyala_pmi_eco,hold_slack_ns,0.002378
nyala_pmi_eco,max_delays_ns,5
nyala_pmi_eco,period_ns,1
nyala_pmi_eco,power_mw,52.9607
nyala_pmi_eco,setup_slack_ns,0.004402
nyala_pmi_eco,synth_cells,105112
nyala_pmi_eco,timed_endpoints,38270
nyala_pmi_eco,wire_length_um,572198
