name,figure,value
duffel_mpr,bench_epoch_latency_cycles,591
duffel_mpr,bench_latency_cycles,46
duffel_mpr,bench_live_taps,64
duffel_mpr,bench_out_interval_cycles,16
duffel_mpr,cell_area_um2,1.05286e+06
duffel_mpr,core_area_um2,6.32282e+06
duffel_mpr,die_area_um2,6.4327e+06
duffel_mpr,excepted_endpoints,2380
duffel_mpr,exceptions,12
duffel_mpr,hold_slack_ns,0.058323
duffel_mpr,max_delays_ns,12.2
duffel_mpr,period_ns,12.2189
duffel_mpr,power_mw,204.834
duffel_mpr,setup_slack_ns,0.33733
duffel_mpr,synth_cells,107677
duffel_mpr,timed_endpoints,75564
duffel_mpr,wire_length_um,4.62449e+06
