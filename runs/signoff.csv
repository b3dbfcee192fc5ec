name,figure,value
acq_engine,bench_busy_end_ns,79875
acq_engine,bench_busy_start_ns,63491
acq_engine,bench_chunk_cycles,1024
acq_engine,bench_idle_end_ns,100355
acq_engine,bench_idle_start_ns,92163
acq_engine,cell_area_um2,18102.4
acq_engine,core_area_um2,50697.4
acq_engine,die_area_um2,52701.5
acq_engine,excepted_endpoints,98
acq_engine,exceptions,16
acq_engine,hold_slack_ns,0.008071
acq_engine,max_delays_ns,1
acq_engine,period_ns,1
acq_engine,power_mw,176.697
acq_engine,setup_slack_ns,0.012744
acq_engine,synth_cells,111322
acq_engine,timed_endpoints,80356
acq_engine,wire_length_um,608585
acq_engine_eco,bench_busy_end_ns,79875
acq_engine_eco,bench_busy_start_ns,63491
acq_engine_eco,bench_chunk_cycles,1024
acq_engine_eco,bench_idle_end_ns,100355
acq_engine_eco,bench_idle_start_ns,92163
acq_engine_eco,cell_area_um2,18173
acq_engine_eco,core_area_um2,50697.4
acq_engine_eco,die_area_um2,52701.5
acq_engine_eco,excepted_endpoints,98
acq_engine_eco,exceptions,16
acq_engine_eco,hold_slack_ns,0.007424
acq_engine_eco,max_delays_ns,1
acq_engine_eco,period_ns,1
acq_engine_eco,power_mw,176.775
acq_engine_eco,setup_slack_ns,0.012744
acq_engine_eco,synth_cells,111735
acq_engine_eco,timed_endpoints,80540
acq_engine_eco,wire_length_um,623549
