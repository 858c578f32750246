name,figure,value
milkfish_bank,bench_fill_cycles_per_tile,128
milkfish_bank,bench_fill_cycles_per_tile_alternate,128
milkfish_bank,bench_hit_beats,2048
milkfish_bank,bench_hit_cycles,2048
milkfish_bank,bench_hit_latency_max_cycles,10
milkfish_bank,bench_hit_latency_min_cycles,10
milkfish_bank,bench_write_stream_alternate_pairs_beats_per_cycle,1
milkfish_bank,bench_write_stream_alternate_pairs_partial_beats_per_cycle,1
milkfish_bank,bench_write_stream_banks_0_1_beats_per_cycle,1
milkfish_bank,bench_write_stream_bounded_partial_beats_per_cycle,1
milkfish_bank,bench_write_stream_one_pair_beats_per_cycle,1
milkfish_bank,bench_write_stream_one_pair_partial_beats_per_cycle,0.683
milkfish_bank,bench_write_stream_rows_beats_per_cycle,1
milkfish_bank,bench_write_stream_rows_partial_beats_per_cycle,1
milkfish_bank,bench_write_stream_single_beats_per_cycle,1
milkfish_bank,bench_write_stream_tile_runs_beats_per_cycle,1
milkfish_bank,cell_area_um2,3895.69
milkfish_bank,core_area_um2,17275.1
milkfish_bank,die_area_um2,17430.8
milkfish_bank,excepted_endpoints,0
milkfish_bank,exceptions,2
milkfish_bank,hold_slack_ns,0.006416
milkfish_bank,period_ns,1
milkfish_bank,power_mw,44.5175
milkfish_bank,setup_slack_ns,0.048265
milkfish_bank,synth_cells,25451
milkfish_bank,timed_endpoints,18104
milkfish_bank,wire_length_um,295442
milkfish_tla,bench_fill_cycles_per_tile,128
milkfish_tla,bench_fill_cycles_per_tile_alternate,128
milkfish_tla,bench_hit_beats,2048
milkfish_tla,bench_hit_cycles,2048
milkfish_tla,bench_hit_latency_max_cycles,10
milkfish_tla,bench_hit_latency_min_cycles,10
milkfish_tla,bench_write_stream_alternate_pairs_beats_per_cycle,1
milkfish_tla,bench_write_stream_alternate_pairs_partial_beats_per_cycle,1
milkfish_tla,bench_write_stream_banks_0_1_beats_per_cycle,1
milkfish_tla,bench_write_stream_bounded_partial_beats_per_cycle,1
milkfish_tla,bench_write_stream_one_pair_beats_per_cycle,1
milkfish_tla,bench_write_stream_one_pair_partial_beats_per_cycle,0.683
milkfish_tla,bench_write_stream_rows_beats_per_cycle,1
milkfish_tla,bench_write_stream_rows_partial_beats_per_cycle,1
milkfish_tla,bench_write_stream_single_beats_per_cycle,1
milkfish_tla,bench_write_stream_tile_runs_beats_per_cycle,1
milkfish_tla,cell_area_um2,14260.6
milkfish_tla,core_area_um2,106225
milkfish_tla,die_area_um2,106857
milkfish_tla,excepted_endpoints,360
milkfish_tla,exceptions,26
milkfish_tla,hit_beat_rate,1
milkfish_tla,hit_latency_spread_cycles,0
milkfish_tla,hold_slack_ns,0.005111
milkfish_tla,max_delays_ns,1
milkfish_tla,period_ns,1
milkfish_tla,setup_slack_ns,-0.015702
milkfish_tla,synth_cells,63658
milkfish_tla,timed_endpoints,76087
milkfish_tla,wire_length_um,1.29257e+06
