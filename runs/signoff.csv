name,figure,value
dba_engine,bench_pass_cycles,1024
dba_engine,bench_report_credit_cycles,3
dba_engine,cell_area_um2,11145.3
dba_engine,core_area_um2,29098.4
dba_engine,die_area_um2,30726
dba_engine,excepted_endpoints,300
dba_engine,exceptions,12
dba_engine,hold_slack_ns,0.007224
dba_engine,max_delays_ns,11.3
dba_engine,period_ns,1.3
dba_engine,power_mw,98.3479
dba_engine,setup_slack_ns,0.086163
dba_engine,synth_cells,61253
dba_engine,timed_endpoints,65334
dba_engine,wire_length_um,580959
dba_engine_eco,bench_pass_cycles,1024
dba_engine_eco,bench_report_credit_cycles,3
dba_engine_eco,cell_area_um2,11148.2
dba_engine_eco,core_area_um2,29098.4
dba_engine_eco,die_area_um2,30726
dba_engine_eco,excepted_endpoints,300
dba_engine_eco,exceptions,12
dba_engine_eco,hold_slack_ns,0.009621
dba_engine_eco,max_delays_ns,11.25
dba_engine_eco,period_ns,1.25
dba_engine_eco,power_mw,100.264
dba_engine_eco,setup_slack_ns,0.028016
dba_engine_eco,synth_cells,61253
dba_engine_eco,timed_endpoints,65334
dba_engine_eco,wire_length_um,580590
