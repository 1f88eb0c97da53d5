name,figure,value
nyala_pmi,bench_report_cycles,46695
nyala_pmi,cell_area_um2,14747
nyala_pmi,core_area_um2,50409.5
nyala_pmi,die_area_um2,50925
nyala_pmi,excepted_endpoints,224
nyala_pmi,exceptions,10
nyala_pmi,hold_slack_ns,0.002539
nyala_pmi,max_delays_ns,1
nyala_pmi,period_ns,1
nyala_pmi,power_mw,53.587
nyala_pmi,setup_slack_ns,0.003822
nyala_pmi,synth_cells,105880
nyala_pmi,timed_endpoints,38254
nyala_pmi,wire_length_um,572832
nyala_pmi_eco,bench_report_cycles,46695
nyala_pmi_eco,cell_area_um2,14747
nyala_pmi_eco,core_area_um2,50409.5
nyala_pmi_eco,die_area_um2,50925
nyala_pmi_eco,excepted_endpoints,224
nyala_pmi_eco,exceptions,10
nyala_pmi_eco,hold_slack_ns,0.003207
nyala_pmi_eco,max_delays_ns,1
nyala_pmi_eco,period_ns,1
nyala_pmi_eco,power_mw,53.3152
nyala_pmi_eco,setup_slack_ns,0.004777
nyala_pmi_eco,synth_cells,105880
nyala_pmi_eco,timed_endpoints,38254
nyala_pmi_eco,wire_length_um,572832
