name,figure,value
svb,bench_rate_attention_k32_pct,26.77
svb,bench_rate_bad_mode_pct,100
svb,bench_rate_k128_pct,100
svb,bench_rate_k64_pct,51.73
svb,bench_rate_lm_k16_pct,100
svb,bench_weight_beat_rate_pct,100
svb,cell_area_um2,5085.15
svb,core_area_um2,106997
svb,die_area_um2,106997
svb,excepted_endpoints,2006
svb,exceptions,11
svb,hold_slack_ns,0.002491
svb,max_delays_ns,0.943
svb,period_ns,0.943
svb,power_mw,149.241
svb,setup_slack_ns,0.013845
svb,synth_cells,25114
svb,timed_endpoints,34434
svb,wire_length_um,430949
svb_eco1,bench_rate_attention_k32_pct,26.77
svb_eco1,bench_rate_bad_mode_pct,100
svb_eco1,bench_rate_k128_pct,100
svb_eco1,bench_rate_k64_pct,51.73
svb_eco1,bench_rate_lm_k16_pct,100
svb_eco1,bench_weight_beat_rate_pct,100
svb_eco1,cell_area_um2,5093.42
svb_eco1,core_area_um2,106997
svb_eco1,die_area_um2,106997
svb_eco1,excepted_endpoints,2000
svb_eco1,exceptions,11
svb_eco1,hold_slack_ns,0.004986
svb_eco1,max_delays_ns,0.943
svb_eco1,period_ns,0.943
svb_eco1,power_mw,149.684
svb_eco1,setup_slack_ns,-0.065039
svb_eco1,synth_cells,25196
svb_eco1,timed_endpoints,34434
svb_eco1,wire_length_um,437483
svb_tile,bench_rate_attention_k32_pct,26.77
svb_tile,bench_rate_bad_mode_pct,100
svb_tile,bench_rate_k128_pct,100
svb_tile,bench_rate_k64_pct,51.73
svb_tile,bench_rate_lm_k16_pct,100
svb_tile,bench_weight_beat_rate_pct,100
svb_tile,cell_area_um2,3961.79
svb_tile,core_area_um2,6215.28
svb_tile,die_area_um2,6388.14
svb_tile,excepted_endpoints,400
svb_tile,exceptions,5
svb_tile,hold_slack_ns,0.009484
svb_tile,max_delays_ns,0.09
svb_tile,period_ns,0.943
svb_tile,power_mw,9.62261
svb_tile,setup_slack_ns,0.011708
svb_tile,synth_cells,25829
svb_tile,timed_endpoints,13994
svb_tile,wire_length_um,130022
