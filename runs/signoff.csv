name,figure,value
duffel_mpr,bench_epoch_latency_cycles,591
duffel_mpr,bench_latency_cycles,46
duffel_mpr,bench_live_taps,64
duffel_mpr,bench_out_interval_cycles,16
duffel_mpr,cell_area_um2,1.02323e+06
duffel_mpr,core_area_um2,6.32282e+06
duffel_mpr,die_area_um2,6.4327e+06
duffel_mpr,excepted_endpoints,2384
duffel_mpr,exceptions,12
duffel_mpr,hold_slack_ns,0.064659
duffel_mpr,max_delays_ns,12.2
duffel_mpr,period_ns,12.2189
duffel_mpr,power_mw,196.706
duffel_mpr,setup_slack_ns,0.490807
duffel_mpr,synth_cells,108280
duffel_mpr,timed_endpoints,74421
duffel_mpr,wire_length_um,4.42425e+06
