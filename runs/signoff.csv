name,figure,value
l2re_part,bench_duplicate_release_overhead_cycles,74
l2re_part,bench_release_first_request_cycles,11
l2re_part,bench_release_overhead_cycles,11
l2re_part,bench_store_hit_rate_pct,100
l2re_part,bench_store_new_page_rate_pct,50
l2re_part,cell_area_um2,3560.76
l2re_part,core_area_um2,8506.77
l2re_part,die_area_um2,8943.03
l2re_part,excepted_endpoints,326
l2re_part,exceptions,11
l2re_part,hold_slack_ns,0.007735
l2re_part,max_delays_ns,6.0416
l2re_part,period_ns,1.0416
l2re_part,power_mw,17.4605
l2re_part,setup_slack_ns,0.042461
l2re_part,synth_cells,20878
l2re_part,timed_endpoints,16724
l2re_part,wire_length_um,173854
l2re_top,bench_duplicate_release_overhead_cycles,74
l2re_top,bench_release_first_request_cycles,11
l2re_top,bench_release_overhead_cycles,11
l2re_top,bench_store_hit_rate_pct,100
l2re_top,bench_store_new_page_rate_pct,50
l2re_top,cell_area_um2,2981.51
l2re_top,core_area_um2,53583.8
l2re_top,die_area_um2,54665.3
l2re_top,excepted_endpoints,352
l2re_top,exceptions,10
l2re_top,hold_slack_ns,0.011475
l2re_top,max_delays_ns,6.0416
l2re_top,period_ns,1.0416
l2re_top,power_mw,86.9152
l2re_top,setup_slack_ns,0.049421
l2re_top,synth_cells,15005
l2re_top,timed_endpoints,16928
l2re_top,wire_length_um,208543
