name,figure,value
zurna_ofe,bench_engine_share_32k_pct,60.6
zurna_ofe,bench_symbol_cycles_4k,30451
zurna_ofe,cell_area_um2,20878.7
zurna_ofe,core_area_um2,59139
zurna_ofe,die_area_um2,61333
zurna_ofe,excepted_endpoints,4982
zurna_ofe,exceptions,13
zurna_ofe,hold_slack_ns,0.003116
zurna_ofe,max_delays_ns,7.38889
zurna_ofe,period_ns,0.888889
zurna_ofe,power_mw,36.8622
zurna_ofe,setup_slack_ns,0.009219
zurna_ofe,synth_cells,133958
zurna_ofe,timed_endpoints,90750
zurna_ofe,wire_length_um,814058
