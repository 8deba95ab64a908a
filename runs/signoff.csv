name,figure,value
tcc_ingest,bench_broadcast_skew_cycles,0
tcc_ingest,bench_halfflit_rate,1
tcc_ingest,bench_lost_messages,0
tcc_ingest,bench_trigger_latency_cycles,16
tcc_ingest,cell_area_um2,4403.83
tcc_ingest,core_area_um2,7577.52
tcc_ingest,die_area_um2,8157.54
tcc_ingest,excepted_endpoints,0
tcc_ingest,exceptions,2
tcc_ingest,hold_slack_ns,0.000695
tcc_ingest,period_ns,0.8888
tcc_ingest,power_mw,22.9207
tcc_ingest,setup_slack_ns,0.000947
tcc_ingest,synth_cells,23164
tcc_ingest,timed_endpoints,24540
tcc_ingest,wire_length_um,182612
tcc_slice,bench_broadcast_skew_cycles,0
tcc_slice,bench_halfflit_rate,1
tcc_slice,bench_lost_messages,0
tcc_slice,bench_trigger_latency_cycles,16
tcc_slice,cell_area_um2,7098.87
tcc_slice,core_area_um2,15370.4
tcc_slice,die_area_um2,15967.1
tcc_slice,excepted_endpoints,0
tcc_slice,exceptions,2
tcc_slice,hold_slack_ns,-0.005103
tcc_slice,period_ns,0.8888
tcc_slice,power_mw,58.6032
tcc_slice,setup_slack_ns,-0.047279
tcc_slice,synth_cells,49657
tcc_slice,timed_endpoints,24314
tcc_slice,wire_length_um,483397
tcc_top,bench_broadcast_skew_cycles,0
tcc_top,bench_halfflit_rate,1
tcc_top,bench_lost_messages,0
tcc_top,bench_trigger_latency_cycles,16
tcc_top,cell_area_um2,4343.8
tcc_top,core_area_um2,113167
tcc_top,die_area_um2,113167
tcc_top,excepted_endpoints,70
tcc_top,exceptions,12
tcc_top,hold_slack_ns,-0.006512
tcc_top,max_delays_ns,13.1108
tcc_top,period_ns,0.8888
tcc_top,power_mw,278.46
tcc_top,setup_slack_ns,-0.027337
tcc_top,synth_cells,21666
tcc_top,timed_endpoints,27224
tcc_top,wire_length_um,392173
