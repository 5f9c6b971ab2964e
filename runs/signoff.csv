name,figure,value
txbf_tile,bench_codes_per_cycle,16
txbf_tile,bench_cycles,24406
txbf_tile,bench_latency_cycles,17
txbf_tile,cell_area_um2,477572
txbf_tile,core_area_um2,750704
txbf_tile,die_area_um2,769494
txbf_tile,excepted_endpoints,0
txbf_tile,exceptions,4
txbf_tile,hold_slack_ns,0.088567
txbf_tile,period_ns,7.27
txbf_tile,power_mw,16.313
txbf_tile,setup_slack_ns,0.525854
txbf_tile,synth_cells,23277
txbf_tile,timed_endpoints,16720
txbf_tile,wire_length_um,1.41085e+06
txbf_tile-150,bench_codes_per_cycle,16
txbf_tile-150,bench_cycles,25749
txbf_tile-150,bench_latency_cycles,17
txbf_tile-150,cell_area_um2,478183
txbf_tile-150,core_area_um2,750704
txbf_tile-150,die_area_um2,769494
txbf_tile-150,excepted_endpoints,0
txbf_tile-150,exceptions,4
txbf_tile-150,hold_slack_ns,0.097214
txbf_tile-150,period_ns,6.666
txbf_tile-150,power_mw,17.1521
txbf_tile-150,setup_slack_ns,0.434988
txbf_tile-150,synth_cells,23544
txbf_tile-150,timed_endpoints,16720
txbf_tile-150,wire_length_um,1.3834e+06
txbf_tile-lp,bench_codes_per_cycle,16
txbf_tile-lp,bench_cycles,24406
txbf_tile-lp,bench_latency_cycles,17
txbf_tile-lp,cell_area_um2,484151
txbf_tile-lp,core_area_um2,750704
txbf_tile-lp,die_area_um2,769494
txbf_tile-lp,excepted_endpoints,0
txbf_tile-lp,exceptions,4
txbf_tile-lp,hold_slack_ns,0.078713
txbf_tile-lp,period_ns,7.27
txbf_tile-lp,power_mw,11.5765
txbf_tile-lp,setup_slack_ns,0.390565
txbf_tile-lp,synth_cells,23892
txbf_tile-lp,timed_endpoints,16934
txbf_tile-lp,wire_length_um,1.42055e+06
txbf_tile-spare,bench_codes_per_cycle,16
txbf_tile-spare,bench_cycles,24406
txbf_tile-spare,bench_latency_cycles,17
txbf_tile-spare,cell_area_um2,489821
txbf_tile-spare,core_area_um2,750704
txbf_tile-spare,die_area_um2,769494
txbf_tile-spare,excepted_endpoints,0
txbf_tile-spare,exceptions,4
txbf_tile-spare,hold_slack_ns,0.052993
txbf_tile-spare,period_ns,7.27
txbf_tile-spare,power_mw,11.6536
txbf_tile-spare,setup_slack_ns,0.432616
txbf_tile-spare,synth_cells,23892
txbf_tile-spare,timed_endpoints,16934
txbf_tile-spare,wire_length_um,1.42248e+06
txbf_top,bench_codes_per_cycle,16
txbf_top,bench_cycles,24406
txbf_top,bench_latency_cycles,17
txbf_top,cell_area_um2,262473
txbf_top,core_area_um2,4.48345e+06
txbf_top,die_area_um2,4.58716e+06
txbf_top,excepted_endpoints,2211
txbf_top,exceptions,13
txbf_top,hold_slack_ns,0.123025
txbf_top,max_delays_ns,112.54
txbf_top,multicycles,3
txbf_top,period_ns,7.27
txbf_top,power_mw,74.5092
txbf_top,setup_slack_ns,1.27204
txbf_top,synth_cells,6500
txbf_top,timed_endpoints,14666
txbf_top,wire_length_um,1.08131e+06
txbf_top-150,bench_codes_per_cycle,16
txbf_top-150,bench_cycles,25749
txbf_top-150,bench_latency_cycles,17
txbf_top-150,cell_area_um2,265087
txbf_top-150,core_area_um2,4.48345e+06
txbf_top-150,die_area_um2,4.58716e+06
txbf_top-150,excepted_endpoints,2275
txbf_top-150,exceptions,13
txbf_top-150,hold_slack_ns,0.127993
txbf_top-150,max_delays_ns,111.332
txbf_top-150,multicycles,3
txbf_top-150,period_ns,6.666
txbf_top-150,power_mw,78.7004
txbf_top-150,setup_slack_ns,0.524336
txbf_top-150,synth_cells,6654
txbf_top-150,timed_endpoints,14794
txbf_top-150,wire_length_um,1.09677e+06
txbf_top-e8,bench_codes_per_cycle,16
txbf_top-e8,bench_cycles,24406
txbf_top-e8,bench_latency_cycles,17
txbf_top-e8,cell_area_um2,279136
txbf_top-e8,core_area_um2,4.48345e+06
txbf_top-e8,die_area_um2,4.58716e+06
txbf_top-e8,excepted_endpoints,2287
txbf_top-e8,exceptions,13
txbf_top-e8,hold_slack_ns,0.135449
txbf_top-e8,max_delays_ns,112.54
txbf_top-e8,multicycles,3
txbf_top-e8,period_ns,7.27
txbf_top-e8,power_mw,54.1761
txbf_top-e8,setup_slack_ns,0.981323
txbf_top-e8,synth_cells,6663
txbf_top-e8,timed_endpoints,14896
txbf_top-e8,wire_length_um,1.10724e+06
txbf_top-element_mask,bench_codes_per_cycle,16
txbf_top-element_mask,bench_cycles,24406
txbf_top-element_mask,bench_latency_cycles,17
txbf_top-element_mask,cell_area_um2,266931
txbf_top-element_mask,core_area_um2,4.48345e+06
txbf_top-element_mask,die_area_um2,4.58716e+06
txbf_top-element_mask,excepted_endpoints,2275
txbf_top-element_mask,exceptions,13
txbf_top-element_mask,hold_slack_ns,0.125165
txbf_top-element_mask,max_delays_ns,112.54
txbf_top-element_mask,multicycles,3
txbf_top-element_mask,period_ns,7.27
txbf_top-element_mask,power_mw,74.7493
txbf_top-element_mask,setup_slack_ns,0.844043
txbf_top-element_mask,synth_cells,6657
txbf_top-element_mask,timed_endpoints,14794
txbf_top-element_mask,wire_length_um,1.10449e+06
txbf_top-lp,bench_codes_per_cycle,16
txbf_top-lp,bench_cycles,24406
txbf_top-lp,bench_latency_cycles,17
txbf_top-lp,cell_area_um2,262830
txbf_top-lp,core_area_um2,4.48345e+06
txbf_top-lp,die_area_um2,4.58716e+06
txbf_top-lp,excepted_endpoints,2279
txbf_top-lp,exceptions,13
txbf_top-lp,hold_slack_ns,0.12497
txbf_top-lp,max_delays_ns,112.54
txbf_top-lp,multicycles,3
txbf_top-lp,period_ns,7.27
txbf_top-lp,power_mw,53.8209
txbf_top-lp,setup_slack_ns,0.715271
txbf_top-lp,synth_cells,6662
txbf_top-lp,timed_endpoints,14868
txbf_top-lp,wire_length_um,1.08025e+06
txbf_top-overrun,bench_codes_per_cycle,16
txbf_top-overrun,bench_cycles,24406
txbf_top-overrun,bench_latency_cycles,17
txbf_top-overrun,cell_area_um2,275564
txbf_top-overrun,core_area_um2,4.48345e+06
txbf_top-overrun,die_area_um2,4.58716e+06
txbf_top-overrun,excepted_endpoints,2283
txbf_top-overrun,exceptions,13
txbf_top-overrun,hold_slack_ns,0.125944
txbf_top-overrun,max_delays_ns,112.54
txbf_top-overrun,multicycles,3
txbf_top-overrun,period_ns,7.27
txbf_top-overrun,power_mw,54.3085
txbf_top-overrun,setup_slack_ns,1.02778
txbf_top-overrun,synth_cells,6651
txbf_top-overrun,timed_endpoints,14876
txbf_top-overrun,wire_length_um,1.10932e+06
txbf_top-spare,bench_codes_per_cycle,16
txbf_top-spare,bench_cycles,24406
txbf_top-spare,bench_latency_cycles,17
txbf_top-spare,cell_area_um2,275564
txbf_top-spare,core_area_um2,4.48345e+06
txbf_top-spare,die_area_um2,4.58716e+06
txbf_top-spare,excepted_endpoints,2279
txbf_top-spare,exceptions,13
txbf_top-spare,hold_slack_ns,0.125944
txbf_top-spare,max_delays_ns,112.54
txbf_top-spare,multicycles,3
txbf_top-spare,period_ns,7.27
txbf_top-spare,power_mw,54.2919
txbf_top-spare,setup_slack_ns,1.10167
txbf_top-spare,synth_cells,6662
txbf_top-spare,timed_endpoints,14868
txbf_top-spare,wire_length_um,1.10861e+06
