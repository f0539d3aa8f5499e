name,figure,value
zurna_ofe,bench_engine_share_32k_pct,60.6
zurna_ofe,bench_symbol_cycles_4k,30451
zurna_ofe,cell_area_um2,21059.7
zurna_ofe,core_area_um2,59139
zurna_ofe,die_area_um2,61333
zurna_ofe,excepted_endpoints,5132
zurna_ofe,exceptions,13
zurna_ofe,hold_slack_ns,0.001521
zurna_ofe,max_delays_ns,7.38889
zurna_ofe,period_ns,0.888889
zurna_ofe,power_mw,60.6401
zurna_ofe,setup_slack_ns,0.003975
zurna_ofe,synth_cells,135144
zurna_ofe,timed_endpoints,91919
zurna_ofe,wire_length_um,826147
