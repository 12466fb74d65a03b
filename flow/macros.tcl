# SRAM roles found from the netlist's hierarchy, for the floorplan, pins and checks

# Returns a dict from role (B0..B3, A0..A3, EPOCH, STATE) to instance.
# EPOCH is the one 512x32 macro. STATE is the 256x32 macro in the same unit as EPOCH (the
# engine). The other 256x32 macros are the lanes' history copies: two in each lane unit, lanes
# ordered by their index and the copies sorting as A before B.
proc sram_roles {} {
  set block [ord::get_db_block]
  set epoch {}
  set history {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
      lappend epoch $inst
    } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
      lappend history $inst
    }
  }
  if {[llength $epoch] != 1 || [llength $history] != 9} {
    error "expected one 512x32 and nine 256x32 macros, found [llength $epoch] and [llength $history]"
  }

  set roles [dict create EPOCH [lindex $epoch 0]]
  set engine [lindex [split [[lindex $epoch 0] getName] /] 0]

  set lanes [dict create]
  foreach inst $history {
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit eq $engine} {
      dict set roles STATE $inst
    } else {
      dict lappend lanes $unit $inst
    }
  }
  if {![dict exists $roles STATE] || [dict size $lanes] != 4} {
    error "expected STATE beside EPOCH in $engine and four lanes, found lanes [dict keys $lanes]"
  }

  set lane 0
  foreach unit [lsort -dictionary [dict keys $lanes]] {
    set copies [dict get $lanes $unit]
    if {[llength $copies] != 2} {
      error "lane $unit holds [llength $copies] history macros, not 2"
    }
    set named {}
    foreach inst $copies {
      lappend named [list [$inst getName] $inst]
    }
    set ordered [lsort -dictionary -index 0 $named]
    dict set roles A$lane [lindex $ordered 0 1]
    dict set roles B$lane [lindex $ordered 1 1]
    incr lane
  }
  return $roles
}

# Bounding box of an instance in microns: {x0 y0 x1 y1}.
proc inst_box_um {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
