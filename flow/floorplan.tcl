# Floorplan: outline, SRAM rows, keep-outs, pins, taps and power grid

set here [file dirname [info script]]
source $here/setup.tcl
source $here/macros.tcl

read_verilog $flow_dir/1_synth.v
link_design duffel_mpr
source $here/settings.tcl
read_sdc constraints/duffel_mpr.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Logic area after scan
# Scan replacement comes after this stage, so each flop counts with the area of its scan twin
# (sky130_fd_sc_hd__dfxtp_1 as sdfxtp_1 and so on).
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> prefix base]} {
    set twin [[ord::get_db] findMaster ${prefix}s$base]
    if {$twin ne "NULL"} {
      set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
    }
  }
}

# Core size
# The outline is frozen at the RTL freeze (specification, floorplan section; a locked goal):
# core 3,179.98 x 1,988.32 um, 6,913 sites by 731 rows, so that a change after the freeze moves no edge.
# It was sized for 47% starting utilization at a 1.6:1 aspect; make util reports the share now.
set site_width 0.46
set row_height 2.72
set core_width [expr {6913 * $site_width}]
set core_height [expr {731 * $row_height}]

# The die margin of 22 sites and 4 rows (about 10 um) leaves room for the pins' access.
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl
puts [format "floorplan: logic %.0f um2, scan growth %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $scan_growth $macro_area $core_width $core_height]

# SRAM rows
# North row B0 B1 B2 B3 EPOCH, mirrored (MX) so that read port 1 faces the centre band and
# EPOCH's write port faces the north edge. South row A0 A1 A2 A3 STATE in R0, port 1 up.
# Lane L's copies are stacked so that its logic sits between them.
set roles [sram_roles]
set north_row {B0 B1 B2 B3 EPOCH}
set south_row {A0 A1 A2 A3 STATE}

# Every face carries pins, so six equal gaps separate the north row's five macros from each
# other and from the west and east edges (about 60 um at full size).
set north_width 0.0
foreach role $north_row {
  set master [[dict get $roles $role] getMaster]
  set width($role) [expr {[$master getWidth] / double($dbu)}]
  set height($role) [expr {[$master getHeight] / double($dbu)}]
  set north_width [expr {$north_width + $width($role)}]
}
foreach role $south_row {
  set master [[dict get $roles $role] getMaster]
  set width($role) [expr {[$master getWidth] / double($dbu)}]
  set height($role) [expr {[$master getHeight] / double($dbu)}]
}
set gap [expr {floor(($core_width - $north_width) / 6.0 / $site_width) * $site_width}]
if {$gap < 40.0} {
  error "floorplan: macro gaps of $gap um are too narrow for the port 0 feeds"
}

# Channels: 60 um above EPOCH for the AXI nets and its write bus, at least 30 um above
# B0-B3 and below the south row for the history write bus.
set epoch_channel 60.0
set north_channel 30.0
set south_channel 30.0

# Macro top edges sit 0.8 um above a multiple of 6.9 um, a phase of the met4 and met5
# pitches at which the macros' pins routed; 2.5 and 3.6 um overflowed.
set top_pitch 6.9
set top_phase 0.8
set epoch_top [expr {floor(($core_y1 - $epoch_channel - $top_phase) / $top_pitch) * $top_pitch + $top_phase}]
set north_face [expr {$epoch_top - $height(EPOCH)}]
set history_top [expr {round(($north_face + $height(B0) - $top_phase) / $top_pitch) * $top_pitch + $top_phase}]
if {$history_top > $core_y1 - $north_channel} {
  set history_top [expr {$history_top - $top_pitch}]
}
set south_top [expr {ceil(($core_y0 + $south_channel + $height(A0) - $top_phase) / $top_pitch) * $top_pitch + $top_phase}]

set x [expr {$core_x0 + $gap}]
foreach role $north_row {
  set top [expr {$role eq "EPOCH" ? $epoch_top : $history_top}]
  place_macro -macro_name [[dict get $roles $role] getName] -location [list $x [expr {$top - $height($role)}]] -orientation MX -exact
  set west($role) $x
  set x [expr {$x + $width($role) + $gap}]
}

# A_L stands under B_L; STATE is centred under EPOCH.
foreach lane {0 1 2 3} {
  set west(A$lane) $west(B$lane)
}
set west(STATE) [expr {$west(EPOCH) + round(($width(EPOCH) - $width(STATE)) / 2.0 / $site_width) * $site_width}]
foreach role $south_row {
  place_macro -macro_name [[dict get $roles $role] getName] -location [list $west($role) [expr {$south_top - $height($role)}]] -orientation R0 -exact
}

dict for {role inst} $roles {
  $inst setPlacementStatus FIRM
  puts "floorplan: $role [$inst getName] [$inst getOrient] at [inst_box_um $inst]"
}

# Keep-outs
# A 10 um hard halo keeps cells off every macro face, so its pins have room to escape.
set halo 10.0
dict for {role inst} $roles {
  lassign [inst_box_um $inst] x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

# Soft blockages keep global placement out of the channels, the gaps and 20 um of each gap's
# mouth into the centre band, so the buses to the macro faces find their tracks there.
set mouth 20.0
lassign [inst_box_um [dict get $roles B0]] - north_low
lassign [inst_box_um [dict get $roles EPOCH]] - epoch_low
set north_low [expr {min($north_low, $epoch_low)}]
create_blockage -soft -region [list $core_x0 $history_top $core_x1 $core_y1]
create_blockage -soft -region [list $core_x0 $core_y0 $core_x1 [expr {$south_top - $height(A0)}]]
foreach row [list $north_row $south_row] low [list [expr {$north_low - $mouth}] $core_y0] high [list $core_y1 [expr {$south_top + $mouth}]] {
  set edges [list $core_x0]
  foreach role $row {
    lassign [inst_box_um [dict get $roles $role]] x0 - x1
    lappend edges $x0 $x1
  }
  lappend edges $core_x1
  foreach {gap_west gap_east} $edges {
    create_blockage -soft -region [list $gap_west $low $gap_east $high]
  }
}

# Pins
source $here/pins.tcl

# Taps
# The kit needs a well tap within 15 um of every cell; the platform's 14 um checkerboard does it.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo

# Power grid
# Supplies vccd1 and vssd1 reach the block's pins on met5. Rails on met1, met4 straps upright
# and met5 straps across (the platform's widths and pitches). The SRAMs' own rings on met4 are
# reached by the met5 straps that cross them.
add_global_connection -net vccd1 -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -inst_pattern {.*} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $srams -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
pdngen

# Starting utilization as far as this stage can tell
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "floorplan: taps %.0f um2, estimated starting utilization %.2f%%" $tap_area \
  [expr {100.0 * ($cell_area + $scan_growth + $tap_area + $macro_area) / ($core_width * $core_height)}]]

write_db $flow_dir/2_floorplan.odb
