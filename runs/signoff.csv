name,figure,value
adana_mtk,bench_busy_pct,0.407
adana_mtk,bench_words_per_cycle,2
adana_mtk,bench_workload_end_ns,132782
adana_mtk,bench_workload_start_ns,68532
adana_mtk,cell_area_um2,2.04019e+06
adana_mtk,core_area_um2,5.86265e+06
adana_mtk,die_area_um2,5.97028e+06
adana_mtk,excepted_endpoints,32234
adana_mtk,exceptions,11
adana_mtk,hold_slack_ns,0.090703
adana_mtk,max_delays_ns,24
adana_mtk,period_ns,7.843
adana_mtk,power_mw,159.364
adana_mtk,setup_slack_ns,0.202697
adana_mtk,synth_cells,105301
adana_mtk,timed_endpoints,116856
adana_mtk,wire_length_um,8.45279e+06
