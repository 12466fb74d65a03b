# Buffers beside the SRAM signal pins and a buffer per lane on the tap broadcast
# (specification, memories and floorplan sections). Sourced by placement after global
# placement, ahead of repair_design, so that repair and the tree see them.
# Cells and nets are made in the database directly: its names hold escaped brackets that
# the timer's name patterns would read a second time.

# A placed buffer at x y (database units) between net_in and net_out.
proc new_buffer {master name x y net_in net_out} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} { $iterm connect $net_out } else { $iterm connect $net_in }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# True where a tie cell drives the net: it gets its own cell beside each load later.
proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# SRAM pins
# Outputs: the SRAM Liberty limits each dout pin to 27.6 fF, and a dout1 net that ran across
# the channel to its lane's logic loaded one pin with 61.9 fF at ss in sign-off run 2. A buffer
# beside each output takes that wire off the pin.
# Inputs: each input counts 0.06 um2 of gate (the run-time LEF copy). met4 side area on more
# than about 400 um of wire breaks even the diode-protected ratio (11,600 at most), which
# left the state memory's addr1[7] open after three repair rounds. A buffer beside each input
# leaves only a short wire on the pin, whatever the router does upstream.
# The short pin nets are kept from repair, so that timing repair cannot take a buffer out.
proc buffer_sram_pins {input_cell output_cell} {
  set block [ord::get_db_block]
  set inputs 0
  set outputs 0
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[regexp {^clk} [$mterm getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "sram buffers: no shape for [$inst getName]/[$mterm getName]" }
      set pin_net [odb::dbNet_create $block sram_pin_$index]
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { odb::dbNet_destroy $pin_net; continue }
        $iterm disconnect
        $iterm connect $pin_net
        new_buffer $output_cell sram_out_buffer_$index $x $y $pin_net $net
        incr outputs
      } else {
        if {[tied_net $net]} { odb::dbNet_destroy $pin_net; continue }
        $iterm disconnect
        $iterm connect $pin_net
        new_buffer $input_cell sram_in_buffer_$index $x $y $net $pin_net
        incr inputs
      }
      $pin_net setDoNotTouch 1
      incr index
    }
  }
  puts "sram buffers: $inputs inputs, $outputs outputs"
}

# Tap broadcast
# engine/tap_unit drives each bit of tap_data to the 16 shadow registers of every lane, 64
# loads spread over the die's width; sign-off run 2 read 3.0 ns of slew on them at ss, and
# the flow's repair_design left those nets (tap_data[53]: one buf_4, 73 loads, 0.57 pF of
# wire on the global-route estimate). Each unit's loads get their own buffer at their centre,
# planned from the placed lanes, so that the bit's net from the engine reaches one buffer
# per lane, which repair_design then buffers by length.
proc buffer_by_unit {net_regexp cell side_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {![regexp $net_regexp [$net getName]]} continue
    set units [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set unit [lindex [split [[$iterm getInst] getName] /] 0]
      dict lappend units $unit $iterm
    }
    dict for {unit iterms} $units {
      if {[llength $iterms] < 2} continue
      set xs {}
      set ys {}
      foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      set unit_net [odb::dbNet_create $block broadcast_$count]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $unit_net
      }
      new_buffer $cell broadcast_buffer_$count $x $y $net $unit_net
      incr count
    }
    # One side buffer for the unit buffers west of the driver and one for those east of it:
    # repair_design left the bit's net from the engine to four lane buffers at 1.38 to 1.46 ns
    # of slew (a buf_4 over about 2 mm), unrepaired, in a trial on the run-2 placement.
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_x [lindex [$driver getAvgXY] 1]
    # The bit's own driver, a buf_4 from synthesis, stays unrepaired too (1.0 ns of slew
    # into the side buffers in the same trial): a buffer driver takes side_cell's size.
    set driver_inst [$driver getInst]
    if {[regexp {__buf_[124]$} [[$driver_inst getMaster] getName]]} {
      $driver_inst swapMaster [[ord::get_db] findMaster $side_cell]
    }
    set sides [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      dict lappend sides [expr {$x < $driver_x ? "west" : "east"}] [list $iterm $x $y]
    }
    dict for {side items} $sides {
      if {[llength $items] < 2} continue
      set x [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double([llength $items]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / double([llength $items]))}]
      set side_net [odb::dbNet_create $block broadcast_$count]
      foreach item $items {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $side_net
      }
      new_buffer $side_cell broadcast_buffer_$count $x $y $net $side_net
      incr count
    }
  }
  puts "broadcast buffers: $count on $net_regexp"
}
