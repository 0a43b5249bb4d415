name,figure,value
windowpane_ra,bench_column_step_cycles,1070
windowpane_ra,bench_contended_step_cycles,1425
windowpane_ra,bench_cycles_per_record,2
windowpane_ra,bench_recount_from_ns,229130
windowpane_ra,bench_recount_to_ns,530210
windowpane_ra,bench_row_step_cycles,336
windowpane_ra,bench_step_cycles,6291
windowpane_ra,bench_step_work_cycles,336
windowpane_ra,bench_whole_step_register,6291
windowpane_ra,cell_area_um2,914146
windowpane_ra,core_area_um2,5.0825e+06
windowpane_ra,die_area_um2,8.85658e+06
windowpane_ra,excepted_endpoints,586
windowpane_ra,exceptions,19
windowpane_ra,hold_slack_ns,0.000578
windowpane_ra,max_delays_ns,40
windowpane_ra,period_ns,10
windowpane_ra,power_mw,55.6032
windowpane_ra,setup_slack_ns,0.069265
windowpane_ra,synth_cells,34099
windowpane_ra,timed_endpoints,85738
windowpane_ra,wire_length_um,4.26604e+06
windowpane_ra_eco1,bench_column_step_cycles,1070
windowpane_ra_eco1,bench_contended_step_cycles,1425
windowpane_ra_eco1,bench_cycles_per_record,2
windowpane_ra_eco1,bench_recount_from_ns,240650
windowpane_ra_eco1,bench_recount_to_ns,541730
windowpane_ra_eco1,bench_row_step_cycles,336
windowpane_ra_eco1,bench_step_cycles,6291
windowpane_ra_eco1,bench_step_work_cycles,336
windowpane_ra_eco1,bench_whole_step_register,6291
windowpane_ra_eco1,cell_area_um2,910526
windowpane_ra_eco1,core_area_um2,4.99482e+06
windowpane_ra_eco1,die_area_um2,8.85658e+06
windowpane_ra_eco1,excepted_endpoints,722
windowpane_ra_eco1,exceptions,19
windowpane_ra_eco1,hold_slack_ns,0.000209
windowpane_ra_eco1,max_delays_ns,40
windowpane_ra_eco1,period_ns,10
windowpane_ra_eco1,power_mw,55.0833
windowpane_ra_eco1,setup_slack_ns,0.150737
windowpane_ra_eco1,synth_cells,33800
windowpane_ra_eco1,timed_endpoints,85380
windowpane_ra_eco1,wire_length_um,4.33101e+06
