name,figure,value
vervain_ra,bench_copyback_latency_cycles,3
vervain_ra,bench_rx_line_cycles,2
vervain_ra,bench_snoop_latency_cycles,2
vervain_ra,bench_tx_line_cycles,2
vervain_ra,cell_area_um2,12756.9
vervain_ra,core_area_um2,27337.5
vervain_ra,die_area_um2,29115.1
vervain_ra,die_aspect,1.5
vervain_ra,excepted_endpoints,3926
vervain_ra,exceptions,50
vervain_ra,hold_slack_ns,0.005818
vervain_ra,max_delays_ns,16.666
vervain_ra,period_ns,0.952
vervain_ra,power_mw,162.042
vervain_ra,setup_slack_ns,0.01359
vervain_ra,synth_cells,74446
vervain_ra,timed_endpoints,126665
vervain_ra,wire_length_um,713278
