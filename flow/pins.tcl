# Pin sides from the port table, placed against the macro rows

set roles [sram_roles]
lassign [inst_box_um [dict get $roles A1]] - - a1_east south_row_top
lassign [inst_box_um [dict get $roles A2]] a2_west
lassign [inst_box_um [dict get $roles STATE]] - - state_east
lassign [inst_box_um [dict get $roles EPOCH]] epoch_west north_row_bottom epoch_east
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_east [expr {[$core xMax] / double($dbu)}]
set middle [expr {($south_row_top + $north_row_bottom) / 2.0}]

# Generator samples (west) and rendered output (east)
# Both sit at mid-height of the centre band, where mpr_in and mpr_sum are placed.
set band 60.0
set_io_pin_constraint -region left:[expr {$middle - $band}]-[expr {$middle + $band}] \
  -pin_names [get_ports {gen_i[*] gen_q[*] gen_sat[*] gen_valid}]
set_io_pin_constraint -region right:[expr {$middle - $band}]-[expr {$middle + $band}] \
  -pin_names [get_ports {dac_i[*] dac_q[*] dac_valid}]

# Host streams (north), above EPOCH and mpr_host
set inset 20.0
set_io_pin_constraint -region top:[expr {$epoch_west + $inset}]-[expr {$epoch_east - $inset}] \
  -pin_names [get_ports {s_axis_* m_axis_*}]

# Clocks, reset and test (south), in the centre gap of the south row where the clock trunk starts
set_io_pin_constraint -region bottom:[expr {$a1_east + 5.0}]-[expr {$a2_west - 5.0}] \
  -pin_names [get_ports {clk_smp clk_ref clk_host scan_clk rst_n scan_mode scan_en scan_in[*] scan_out[*]}]

# Epoch strobe and number (south), in the gap east of STATE next to the engine
set_io_pin_constraint -region bottom:[expr {$state_east + 5.0}]-[expr {$core_east - 5.0}] \
  -pin_names [get_ports {ep_strobe ep_num[*]}]

# Signal pins on met2 (top and bottom) and met3 (left and right), below the power layers
place_pins -hor_layers met3 -ver_layers met2
