name,figure,value
tsurugi_pss,bench_block_cycles,5633
tsurugi_pss,bench_idle_end_ns,107576
tsurugi_pss,bench_idle_start_ns,87577
tsurugi_pss,bench_load_end_ns,60189
tsurugi_pss,bench_load_start_ns,7071
tsurugi_pss,cell_area_um2,8310.35
tsurugi_pss,core_area_um2,37762.8
tsurugi_pss,die_area_um2,39485.4
tsurugi_pss,excepted_endpoints,4
tsurugi_pss,exceptions,4
tsurugi_pss,hold_slack_ns,0.000185
tsurugi_pss,max_delays_ns,0.943
tsurugi_pss,period_ns,0.943
tsurugi_pss,power_mw,86.5642
tsurugi_pss,setup_slack_ns,0.016733
tsurugi_pss,synth_cells,54084
tsurugi_pss,timed_endpoints,37240
tsurugi_pss,wire_length_um,353350
tsurugi_pss_3lane,bench_block_cycles,3841
tsurugi_pss_3lane,bench_idle_end_ns,80538
tsurugi_pss_3lane,bench_idle_start_ns,60539
tsurugi_pss_3lane,bench_load_end_ns,41600
tsurugi_pss_3lane,bench_load_start_ns,5381
tsurugi_pss_3lane,cell_area_um2,11190.6
tsurugi_pss_3lane,core_area_um2,43423.6
tsurugi_pss_3lane,die_area_um2,45269.3
tsurugi_pss_3lane,excepted_endpoints,4
tsurugi_pss_3lane,exceptions,4
tsurugi_pss_3lane,hold_slack_ns,0.007492
tsurugi_pss_3lane,max_delays_ns,0.943
tsurugi_pss_3lane,period_ns,0.943
tsurugi_pss_3lane,power_mw,109.146
tsurugi_pss_3lane,setup_slack_ns,0.021912
tsurugi_pss_3lane,synth_cells,74151
tsurugi_pss_3lane,timed_endpoints,46804
tsurugi_pss_3lane,wire_length_um,460105
