name,figure,value
calpe_fdc,bench_latency_cycles,364
calpe_fdc,bench_output_msps,795.33
calpe_fdc,cell_area_um2,17883.3
calpe_fdc,core_area_um2,51524
calpe_fdc,die_area_um2,53592
calpe_fdc,excepted_endpoints,0
calpe_fdc,exceptions,2
calpe_fdc,hold_slack_ns,0.007445
calpe_fdc,period_ns,0.943
calpe_fdc,power_mw,179.737
calpe_fdc,setup_slack_ns,0.017547
calpe_fdc,synth_cells,105577
calpe_fdc,timed_endpoints,79870
calpe_fdc,wire_length_um,595627
calpe_fdc_revb,bench_latency_cycles,364
calpe_fdc_revb,bench_output_msps,795.33
calpe_fdc_revb,cell_area_um2,17883.3
calpe_fdc_revb,core_area_um2,51524
calpe_fdc_revb,die_area_um2,53592
calpe_fdc_revb,eco_touched_pct,0
calpe_fdc_revb,excepted_endpoints,0
calpe_fdc_revb,exceptions,2
calpe_fdc_revb,hold_slack_ns,0.007445
calpe_fdc_revb,period_ns,0.943
calpe_fdc_revb,power_mw,179.74
calpe_fdc_revb,setup_slack_ns,0.017547
calpe_fdc_revb,synth_cells,105577
calpe_fdc_revb,timed_endpoints,79870
calpe_fdc_revb,wire_length_um,596770
