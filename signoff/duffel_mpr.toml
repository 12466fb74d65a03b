# Duffel-MPR sign-off configuration: the implementation's part beside the locked limits
include = "signoff/duffel_mpr.limits.toml"
design = "design.json"

# 108,000 cells and ten SRAMs: every tool's time-out is four times its default.
patience = 4

# clk_ref and clk_smp come from one PLL and rise together, so the epoch crossing is timed.
related_clocks = [["clk_smp", "clk_ref"]]

# The database that sign-off reads: the ECO round's output, which the flow makes from
# 6_final. -D final=6_final judges the routed database before the ECO (its parasitics feed
# the ECO round); -D flow=FOLDER judges another build folder.
[vars]
flow = "build/flow"
final = "7_eco"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$final.odb"
gds = "$flow/$final.gds"

# Modes
# One SDC serves both: it reads SIGNOFF_MODE and holds scan_mode and scan_en by case analysis.
# func adds the bound on the scan paths between clk_host and clk_ref (func_scan_crossings.sdc).
[[mode]]
name = "func"
sdc = ["constraints/duffel_mpr.sdc", "constraints/func_scan_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/duffel_mpr.sdc"]

# SRAMs
# Their LEFs are run-time copies with antenna gate area on the inputs (flow/views.sh), the
# same that the layout is made with. Their only Liberty is the kit's typical view.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# Port budgets beyond the locked ones
# In func the chain ends carry no data and are held to half a clk_smp period. In shift every
# register runs on scan_clk, and the tester drives and samples every port with it, a quarter
# period each way.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every input is driven by a kit buf_4 and every output loads 10 fF.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM views limit input slew to 0.04 ns, which no kit cell meets; these pins are held to the SDC's 0.75 ns"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["*write_gray*", "*read_gray*", "*_fifo.write_binary[4]", "*_fifo.read_binary[4]", "*smp_running*"]
reason = "host FIFO Gray pointers and the clk_smp running flag, each bit through a two-flop synchroniser; a Gray pointer's top bit equals its binary count's top bit, so synthesis keeps one register (read_binary[4], write_binary[4]) for both"

[[crossing]]
scheme = "qualified"
from = ["*_fifo*memory*"]
reason = "a host FIFO word is read only after the write pointer that covers it has crossed"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "rst_n asserts asynchronously and is released through each domain's two-flop reset synchroniser"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "with scan_mode = 1 the reset synchronisers are bypassed and the tester drives rst_n to every register"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement; scan_in is unread and scan_out tied low in the RTL"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "sky130_fd_sc_hd__dlxtn lockup latches where a scan chain changes clock domain"
