name,figure,value
nyala_pmi,bench_report_cycles,46695
nyala_pmi,cell_area_um2,14632
nyala_pmi,core_area_um2,50409.5
nyala_pmi,die_area_um2,50925
nyala_pmi,excepted_endpoints,232
nyala_pmi,exceptions,10
nyala_pmi,hold_slack_ns,-0.007799
nyala_pmi,max_delays_ns,1
nyala_pmi,period_ns,1
nyala_pmi,power_mw,53.4977
nyala_pmi,setup_slack_ns,-0.015613
nyala_pmi,synth_cells,104716
nyala_pmi,timed_endpoints,38224
nyala_pmi,wire_length_um,568004
