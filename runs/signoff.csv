name,figure,value
dba_engine,bench_pass_cycles,1024
dba_engine,bench_report_credit_cycles,3
dba_engine,cell_area_um2,11019.3
dba_engine,core_area_um2,29098.4
dba_engine,die_area_um2,30726
dba_engine,excepted_endpoints,300
dba_engine,exceptions,12
dba_engine,hold_slack_ns,0.002681
dba_engine,max_delays_ns,11.3
dba_engine,period_ns,1.3
dba_engine,power_mw,98.2894
dba_engine,setup_slack_ns,0.042106
dba_engine,synth_cells,60576
dba_engine,timed_endpoints,65342
dba_engine,wire_length_um,569481
