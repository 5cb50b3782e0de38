name,figure,value
dba_engine,bench_pass_cycles,1024
dba_engine,bench_report_credit_cycles,3
dba_engine,cell_area_um2,11118.1
dba_engine,core_area_um2,29136.4
dba_engine,die_area_um2,30765.8
dba_engine,excepted_endpoints,300
dba_engine,exceptions,12
dba_engine,hold_slack_ns,0.002625
dba_engine,max_delays_ns,11.3
dba_engine,period_ns,1.3
dba_engine,power_mw,98.4049
dba_engine,setup_slack_ns,0.093599
dba_engine,synth_cells,60740
dba_engine,timed_endpoints,65342
dba_engine,wire_length_um,593477
