# Buffer tree for scan_en, built by location before repair
# scan_en reaches every scan flop and clock gate (about 14,400 pins). repair_design rebuilds a
# Steiner tree of the whole net after each buffer it adds, which did not finish in 20 minutes,
# so the net gets two levels of buffers by tile first and repair_design then sees small nets.

set scan_enable_leaf_tile 150.0
set scan_enable_trunk_tile 750.0
set scan_enable_leaf_cell sky130_fd_sc_hd__buf_4
set scan_enable_trunk_cell sky130_fd_sc_hd__buf_8

proc scan_enable_level {net_name tile cell prefix} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set key [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]]
    dict lappend groups $key [list [$inst getName]/[[$iterm getMTerm] getName] $x $y]
  }
  set count 0
  dict for {key members} $groups {
    if {[llength $members] < 2} continue
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member pin x y
      lappend pins [get_pins $pin]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set n [llength $members]
    insert_buffer -net $net_name -buffer_cell $cell -load_pins $pins \
      -location [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    incr count
  }
  return $count
}

set leaves [scan_enable_level scan_en $scan_enable_leaf_tile $scan_enable_leaf_cell scan_enable_leaf]
set trunks [scan_enable_level scan_en $scan_enable_trunk_tile $scan_enable_trunk_cell scan_enable_trunk]
puts "scan_enable_tree: $leaves leaf buffers, $trunks trunk buffers, [llength [[[ord::get_db_block] findNet scan_en] getITerms]] pins left on scan_en"
