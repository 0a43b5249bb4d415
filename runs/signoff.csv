name,figure,value
windowpane_ra,bench_contended_step_cycles,1169
windowpane_ra,bench_cycles_per_record,2
windowpane_ra,bench_recount_from_ns,217600
windowpane_ra,bench_recount_to_ns,485220
windowpane_ra,bench_step_cycles,1045
windowpane_ra,cell_area_um2,854613
windowpane_ra,core_area_um2,4.99482e+06
windowpane_ra,die_area_um2,8.85658e+06
windowpane_ra,hold_slack_ns,-0.023558
windowpane_ra,period_ns,10
windowpane_ra,power_mw,71.2031
windowpane_ra,setup_slack_ns,-3.87593
windowpane_ra,synth_cells,32148
