name,figure,value
nyala_pmi,bench_report_cycles,46695
nyala_pmi,cell_area_um2,18343.6
nyala_pmi,core_area_um2,58236
nyala_pmi,die_area_um2,58790.1
nyala_pmi,excepted_endpoints,232
nyala_pmi,exceptions,10
nyala_pmi,hold_slack_ns,-0.005019
nyala_pmi,max_delays_ns,1
nyala_pmi,period_ns,1
nyala_pmi,power_mw,54.0601
nyala_pmi,setup_slack_ns,-0.008595
nyala_pmi,synth_cells,126109
nyala_pmi,timed_endpoints,50710
nyala_pmi,wire_length_um,697980
