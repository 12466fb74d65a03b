# Duffel-MPR timing constraints for the flow and for the sign-off modes func and shift

# Mode
# Sign-off sets SIGNOFF_MODE to func or shift and holds scan_mode and scan_en by case analysis.
# The flow leaves it unset and times both modes at once with scan_mode and scan_en free, so that
# placement and repair see the shift paths too.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "duffel_mpr.sdc: unknown mode $mode"
}
set functional [expr {$mode ne "shift"}]
set shifting [expr {$mode ne "func"}]

# clk_smp and clk_ref
# Both come from one PLL and rise together at the pins. 8 x 12.218875 ns is exactly 97.751 ns,
# so the epoch crossing from clk_ref to clk_smp is a timed synchronous path of one clk_smp cycle.
if {$functional} {
  create_clock -name clk_smp -period 12.218875 [get_ports clk_smp]
  set_clock_uncertainty -setup 0.35 [get_clocks clk_smp]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

  create_clock -name clk_ref -period 97.751 [get_ports clk_ref]
  set_clock_uncertainty -setup 2.0 [get_clocks clk_ref]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_ref]
}

# clk_ref phase window
# The clk_ref edge may reach its pin anywhere from 0.25 ns before to 0.25 ns after the clk_smp
# edge, at every corner: the PLL's phase error and the chip top's routing of both clocks
# (specification, Clocks, "clk_ref phase window"). An early clk_ref edge spends hold and a late
# one setup, on the paths between the two clocks in either direction. An inter-clock
# uncertainty replaces the capture clock's own on those paths, so each value is the capture
# clock's own uncertainty plus the window, for setup and for hold.
if {$functional} {
  set phase_window 0.25
  set_clock_uncertainty -from [get_clocks clk_ref] -to [get_clocks clk_smp] -setup [expr {0.35 + $phase_window}]
  set_clock_uncertainty -from [get_clocks clk_ref] -to [get_clocks clk_smp] -hold [expr {0.05 + $phase_window}]
  set_clock_uncertainty -from [get_clocks clk_smp] -to [get_clocks clk_ref] -setup [expr {2.0 + $phase_window}]
  set_clock_uncertainty -from [get_clocks clk_smp] -to [get_clocks clk_ref] -hold [expr {0.05 + $phase_window}]
}

# clk_host
if {$functional} {
  create_clock -name clk_host -period 16.0 [get_ports clk_host]
  set_clock_uncertainty -setup 0.5 [get_clocks clk_host]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_host]
}

# scan_clk
if {$shifting} {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
  set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
}

# Shift against functional clocks
# Each domain's root mux passes either its functional clock or scan_clk, never both. With the
# muxes free, as in the flow, every register sees both clocks, but no path runs between them.
if {$mode eq "flow"} {
  set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_smp clk_ref clk_host}]
}

# Host crossings
# clk_host is asynchronous to clk_smp. Its only crossings are the two Gray-pointer FIFOs: the
# pointers go through two-flop synchronisers and the FIFO words are read only after the pointer
# has crossed. The bound of one clk_smp period keeps pointer skew and word delay below the
# synchronisers' latency; hold has no meaning between unrelated clocks.
if {$functional} {
  set_max_delay 12.2 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_smp]
  set_max_delay 12.2 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_host]
  set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_smp]
  set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_host]
}

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode by case analysis
# In func the root muxes select the functional clocks, the reset synchronisers are in use and
# every scan flop takes its functional input. In shift every register runs on scan_clk and
# takes its scan input.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit
# The SRAM inputs' own limit of 0.04 ns is met by no cell; those pins are held to this one.
set_max_transition 0.75 [current_design]

# Derates
# Kit cells and nets get 5% early and late. The SRAMs have only a typical view, so their
# delays get 10% at every corner.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set generator [get_ports {gen_i[*] gen_q[*] gen_sat[*] gen_valid}]
set dac [get_ports {dac_i[*] dac_q[*] dac_valid}]
set host_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set host_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set epoch [get_ports {ep_strobe ep_num[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Generator samples (west) and rendered output (east)
if {$functional} {
  set smp_outside [at_mean_arrival clk_smp]
  set_input_delay {*}$smp_outside -max 5.5 $generator
  set_input_delay {*}$smp_outside -min 0.0 $generator
  set_output_delay {*}$smp_outside -max 4.9 $dac
  set_output_delay {*}$smp_outside -min 0.0 $dac
}

# Host streams (north)
if {$functional} {
  set host_outside [at_mean_arrival clk_host]
  set_input_delay {*}$host_outside -max 8.0 $host_inputs
  set_input_delay {*}$host_outside -min 0.0 $host_inputs
  set_output_delay {*}$host_outside -max 8.0 $host_outputs
  set_output_delay {*}$host_outside -min 0.0 $host_outputs
}

# Epoch strobe and number (south)
if {$functional} {
  set ref_outside [at_mean_arrival clk_ref]
  set_input_delay {*}$ref_outside -max 39.0 $epoch
  set_input_delay {*}$ref_outside -min 0.0 $epoch
}

# Reset
# rst_n is asserted asynchronously and released through each domain's synchroniser, or
# directly in test mode. Its release is bounded like a crossing; hold has no meaning for it.
set_max_delay 12.2 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan chains (south)
# The tester drives and samples the chains with scan_clk, a quarter period each way. In func
# scan_en = 0 deselects every scan input, so the chain ends carry no data; they are held to
# half a clk_smp period there so that no port is left without a budget.
if {$shifting} {
  set tester [at_mean_arrival scan_clk]
  set_input_delay {*}$tester -max 10.0 $scan_inputs
  set_input_delay {*}$tester -min 0.0 $scan_inputs
  set_output_delay {*}$tester -max 10.0 $scan_outputs
  set_output_delay {*}$tester -min 0.0 $scan_outputs
} else {
  set_input_delay {*}$smp_outside -max 6.0 $scan_inputs
  set_input_delay {*}$smp_outside -min 0.0 $scan_inputs
  set_output_delay {*}$smp_outside -max 6.0 $scan_outputs
  set_output_delay {*}$smp_outside -min 0.0 $scan_outputs
}

# Functional ports in shift
# Every register runs on scan_clk, and the tester holds or samples the functional ports with
# it, a quarter period each way as for the chains.
if {$mode eq "shift"} {
  set functional_inputs [concat $generator $host_inputs $epoch]
  set functional_outputs [concat $dac $host_outputs]
  set_input_delay {*}$tester -max 10.0 $functional_inputs
  set_input_delay {*}$tester -min 0.0 $functional_inputs
  set_output_delay {*}$tester -max 10.0 $functional_outputs
  set_output_delay {*}$tester -min 0.0 $functional_outputs
}

# Test controls
# In the flow scan_en and scan_mode are free. scan_en comes from the tester with scan_clk, and
# scan_mode is static but timed alike so that its nets are buffered.
if {$mode eq "flow"} {
  set_input_delay {*}$tester -max 10.0 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$tester -min 0.0 [get_ports {scan_en scan_mode}]
}
