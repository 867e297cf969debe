name,figure,value
l2re_part,bench_duplicate_release_overhead_cycles,9
l2re_part,bench_flush_release_overhead_cycles,10
l2re_part,bench_release_first_request_cycles,10
l2re_part,bench_release_overhead_cycles,17
l2re_part,bench_store_hit_rate_pct,100
l2re_part,bench_store_new_page_rate_pct,50
l2re_part,cell_area_um2,4497.51
l2re_part,core_area_um2,10354.8
l2re_part,die_area_um2,10835.5
l2re_part,excepted_endpoints,326
l2re_part,exceptions,11
l2re_part,hold_slack_ns,0.00809
l2re_part,max_delays_ns,6.0416
l2re_part,period_ns,1.0416
l2re_part,power_mw,18.0334
l2re_part,setup_slack_ns,0.043173
l2re_part,synth_cells,27515
l2re_part,timed_endpoints,21400
l2re_part,wire_length_um,249718
l2re_part_b0,bench_duplicate_release_overhead_cycles,9
l2re_part_b0,bench_flush_release_overhead_cycles,10
l2re_part_b0,bench_release_first_request_cycles,10
l2re_part_b0,bench_release_overhead_cycles,17
l2re_part_b0,bench_store_hit_rate_pct,100
l2re_part_b0,bench_store_new_page_rate_pct,50
l2re_part_b0,cell_area_um2,4497.52
l2re_part_b0,core_area_um2,10354.8
l2re_part_b0,die_area_um2,10835.5
l2re_part_b0,excepted_endpoints,326
l2re_part_b0,exceptions,11
l2re_part_b0,hold_slack_ns,0.006824
l2re_part_b0,max_delays_ns,6
l2re_part_b0,period_ns,1
l2re_part_b0,power_mw,18.4423
l2re_part_b0,setup_slack_ns,0.030693
l2re_part_b0,synth_cells,27515
l2re_part_b0,timed_endpoints,21400
l2re_part_b0,wire_length_um,249718
l2re_part_c0,bench_duplicate_release_overhead_cycles,9
l2re_part_c0,bench_flush_release_overhead_cycles,10
l2re_part_c0,bench_release_first_request_cycles,10
l2re_part_c0,bench_release_overhead_cycles,17
l2re_part_c0,bench_store_hit_rate_pct,100
l2re_part_c0,bench_store_new_page_rate_pct,50
l2re_part_c0,cell_area_um2,4497.68
l2re_part_c0,core_area_um2,10354.8
l2re_part_c0,die_area_um2,10835.5
l2re_part_c0,excepted_endpoints,326
l2re_part_c0,exceptions,11
l2re_part_c0,hold_slack_ns,0.00757
l2re_part_c0,max_delays_ns,5.90909
l2re_part_c0,period_ns,0.909091
l2re_part_c0,power_mw,19.4686
l2re_part_c0,setup_slack_ns,0.010612
l2re_part_c0,synth_cells,27515
l2re_part_c0,timed_endpoints,21400
l2re_part_c0,wire_length_um,249775
l2re_top,bench_duplicate_release_overhead_cycles,9
l2re_top,bench_flush_release_overhead_cycles,10
l2re_top,bench_release_first_request_cycles,10
l2re_top,bench_release_overhead_cycles,17
l2re_top,bench_store_hit_rate_pct,100
l2re_top,bench_store_new_page_rate_pct,50
l2re_top,cell_area_um2,2611.86
l2re_top,core_area_um2,62419.7
l2re_top,die_area_um2,63580.5
l2re_top,excepted_endpoints,396
l2re_top,exceptions,12
l2re_top,hold_slack_ns,0.009472
l2re_top,max_delays_ns,10.8749
l2re_top,period_ns,1.0416
l2re_top,power_mw,89.1762
l2re_top,setup_slack_ns,0.073667
l2re_top,synth_cells,13647
l2re_top,timed_endpoints,16892
l2re_top,wire_length_um,176829
l2re_top_b0,bench_duplicate_release_overhead_cycles,9
l2re_top_b0,bench_flush_release_overhead_cycles,10
l2re_top_b0,bench_release_first_request_cycles,10
l2re_top_b0,bench_release_overhead_cycles,17
l2re_top_b0,bench_store_hit_rate_pct,100
l2re_top_b0,bench_store_new_page_rate_pct,50
l2re_top_b0,cell_area_um2,2611.86
l2re_top_b0,core_area_um2,62419.7
l2re_top_b0,die_area_um2,63580.5
l2re_top_b0,excepted_endpoints,396
l2re_top_b0,exceptions,12
l2re_top_b0,hold_slack_ns,0.009472
l2re_top_b0,max_delays_ns,10.8
l2re_top_b0,period_ns,1
l2re_top_b0,power_mw,91.2622
l2re_top_b0,setup_slack_ns,0.051026
l2re_top_b0,synth_cells,13647
l2re_top_b0,timed_endpoints,16892
l2re_top_b0,wire_length_um,176829
l2re_top_c0,bench_duplicate_release_overhead_cycles,9
l2re_top_c0,bench_flush_release_overhead_cycles,10
l2re_top_c0,bench_release_first_request_cycles,10
l2re_top_c0,bench_release_overhead_cycles,17
l2re_top_c0,bench_store_hit_rate_pct,100
l2re_top_c0,bench_store_new_page_rate_pct,50
l2re_top_c0,cell_area_um2,2611.86
l2re_top_c0,core_area_um2,62419.7
l2re_top_c0,die_area_um2,63580.5
l2re_top_c0,excepted_endpoints,396
l2re_top_c0,exceptions,12
l2re_top_c0,hold_slack_ns,0.009472
l2re_top_c0,max_delays_ns,10.6364
l2re_top_c0,period_ns,0.909091
l2re_top_c0,power_mw,96.4756
l2re_top_c0,setup_slack_ns,0.017036
l2re_top_c0,synth_cells,13647
l2re_top_c0,timed_endpoints,16892
l2re_top_c0,wire_length_um,176834
