name,figure,value
dba_engine,bench_pass_cycles,1024
dba_engine,bench_report_credit_cycles,3
dba_engine,cell_area_um2,11135.4
dba_engine,core_area_um2,29098.4
dba_engine,die_area_um2,30726
dba_engine,excepted_endpoints,296
dba_engine,exceptions,12
dba_engine,hold_slack_ns,0.009898
dba_engine,max_delays_ns,11.3
dba_engine,period_ns,1.3
dba_engine,power_mw,98.4489
dba_engine,setup_slack_ns,0.084259
dba_engine,synth_cells,61253
dba_engine,timed_endpoints,65332
dba_engine,wire_length_um,574832
dba_engine_eco,bench_pass_cycles,1024
dba_engine_eco,bench_report_credit_cycles,3
dba_engine_eco,cell_area_um2,11137.6
dba_engine_eco,core_area_um2,29098.4
dba_engine_eco,die_area_um2,30726
dba_engine_eco,excepted_endpoints,296
dba_engine_eco,exceptions,12
dba_engine_eco,hold_slack_ns,0.00966
dba_engine_eco,max_delays_ns,11.25
dba_engine_eco,period_ns,1.25
dba_engine_eco,power_mw,100.37
dba_engine_eco,setup_slack_ns,0.065213
dba_engine_eco,synth_cells,61253
dba_engine_eco,timed_endpoints,65332
dba_engine_eco,wire_length_um,574571
