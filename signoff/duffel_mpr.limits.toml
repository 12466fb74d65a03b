# Duffel-MPR rendering core: the specification's limits (Duffel-MPR partition hand-off sheet).
kind = "block"
kit = "sky130hd"
cells = 76000                  # ceiling: twice the planned 38,000 instances

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[timing]
max_delay_ns = 12.2

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 12.2189
uncertainty_ns = [0.05, 0.35]
[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 97.751
uncertainty_ns = [0.05, 2.0]
[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.5]
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "gen_*"
modes = ["func"]
input_ns = [0.0, 5.5]
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 4.9]
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
[[timing.port]]
name = "ep_*"
modes = ["func"]
input_ns = [0.0, 39.0]

[[goal]]
figure = "bench_out_interval_cycles"
max = 16
[[goal]]
figure = "bench_max_out_interval_cycles"
max = 16
[[goal]]
figure = "bench_live_taps"
min = 64
[[goal]]
figure = "bench_max_latency_cycles"
max = 48
[[goal]]
figure = "bench_max_epoch_latency_cycles"
max = 1400

# Outline frozen at RTL freeze: die 3,200.22 x 2,010.08 um (6,432,698 um2), about 1.6:1,
# from 48% starting utilization. One site column or one row more or less falls outside.
[[goal]]
figure = "die_area_um2"
min = 6432600
max = 6432800
