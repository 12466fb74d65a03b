# Holds the placed design and the flow's settings to the floorplan targets; exits 1 on a miss

set flow_dir $::env(FLOW_DIR)
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/3_place.odb"}]
set started [expr {[info exists ::env(CHECK_GP_DB)] ? $::env(CHECK_GP_DB) : "$flow_dir/3_1_place_gp.odb"}]
source [file join [file dirname [info script]] .. flow macros.tcl]
source [file join [file dirname [info script]] area_figures.tcl]

set misses 0
proc verdict {ok what} {
  global misses
  puts "[expr {$ok ? "pass" : "MISS"}]: $what"
  if {!$ok} {
    incr misses
  }
}

read_db $placed
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
puts "floorplan check: $placed"

# Starting utilization: 45 to 48 %, after global placement
set f [area_figures $started]
set starting [expr {100.0 * ([dict get $f cells] + [dict get $f taps] + [dict get $f macros]) / [dict get $f core]}]
verdict [expr {$starting >= 45.0 && $starting <= 48.0}] [format "starting utilization %.2f %% within 45-48 %% (%s)" $starting [file tail $started]]

# Outline: 1.6:1 within 2 %
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
verdict [expr {abs($aspect - 1.6) <= 0.032}] [format "core aspect %.3f, target 1.6" $aspect]

# Macro rows: names, order west to east, orientation
set roles [sram_roles]
set north_row {B0 B1 B2 B3 EPOCH}
set south_row {A0 A1 A2 A3 STATE}
foreach row [list $north_row $south_row] orient {MX R0} {
  set previous -1.0
  foreach role $row {
    set inst [dict get $roles $role]
    lassign [inst_box_um $inst] x0 y0 x1 y1
    set box($role) [list $x0 $y0 $x1 $y1]
    verdict [expr {[$inst getOrient] eq $orient}] "$role ([$inst getName]) orientation [$inst getOrient], target $orient"
    verdict [expr {$x0 > $previous}] "$role lies east of its western neighbour"
    set previous $x1
  }
}
foreach lane {0 1 2 3} {
  verdict [expr {[lindex $box(A$lane) 3] < [lindex $box(B$lane) 1]}] "A$lane lies below B$lane"
}

# Channels and gaps
# Every macro face carries pins: 60 um above EPOCH, 30 um above B0-B3 and below the south row,
# and at least 50 um between macros and from the west and east edges.
verdict [expr {$core_y1 - [lindex $box(EPOCH) 3] >= 60.0}] [format "north channel above EPOCH %.1f um >= 60" [expr {$core_y1 - [lindex $box(EPOCH) 3]}]]
foreach role {B0 B1 B2 B3} {
  verdict [expr {$core_y1 - [lindex $box($role) 3] >= 30.0}] [format "north channel above %s %.1f um >= 30" $role [expr {$core_y1 - [lindex $box($role) 3]}]]
}
foreach role $south_row {
  verdict [expr {[lindex $box($role) 1] - $core_y0 >= 30.0}] [format "south channel below %s %.1f um >= 30" $role [expr {[lindex $box($role) 1] - $core_y0}]]
}
foreach row [list $north_row $south_row] {
  set west_edge $core_x0
  foreach role $row {
    set gap [expr {[lindex $box($role) 0] - $west_edge}]
    verdict [expr {$gap >= 50.0}] [format "gap west of %s %.1f um >= 50" $role $gap]
    set west_edge [lindex $box($role) 2]
  }
  set gap [expr {$core_x1 - $west_edge}]
  verdict [expr {$gap >= 50.0}] [format "gap east of %s %.1f um >= 50" [lindex $row end] $gap]
}

# Macro top edges 0.8 um above a multiple of 6.9 um
dict for {role inst} $roles {
  set top [lindex $box($role) 3]
  set phase [expr {$top - 6.9 * floor(($top - 0.8) / 6.9 + 0.5)}]
  verdict [expr {abs($phase - 0.8) < 0.003}] [format "%s top edge %.3f um on the 6.9 um grid + 0.8" $role $top]
}

# Keep-outs: no standard cell within 10 um of a macro
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [inst_box_um $inst] x0 y0 x1 y1
  dict for {role macro} $roles {
    lassign $box($role) mx0 my0 mx1 my1
    if {$x1 > $mx0 - 10.0 && $x0 < $mx1 + 10.0 && $y1 > $my0 - 10.0 && $y0 < $my1 + 10.0} {
      lappend intruders "[$inst getName] near $role"
    }
  }
}
verdict [expr {[llength $intruders] == 0}] "no standard cell within the 10 um macro halos ([llength $intruders] found[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}])"

# Pin sides
set die [$block getDieArea]
set sides [dict create \
  west {gen_i* gen_q* gen_sat* gen_valid} \
  east {dac_i* dac_q* dac_valid} \
  north {s_axis_* m_axis_*} \
  south {clk_smp clk_ref clk_host scan_clk rst_n scan_mode scan_en scan_in* scan_out* ep_strobe ep_num*}]
set wrong {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend unplaced $name
    continue
  }
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  set side unknown
  if {[$pin_box xMin] <= [$die xMin]} { set side west }
  if {[$pin_box xMax] >= [$die xMax]} { set side east }
  if {[$pin_box yMin] <= [$die yMin]} { set side south }
  if {[$pin_box yMax] >= [$die yMax]} { set side north }
  set expected none
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$side ne $expected} {
    lappend wrong "$name on $side, target $expected"
  }
}
verdict [expr {![llength $unplaced]}] "every signal port has a pin ([llength $unplaced] without)"
verdict [expr {![llength $wrong]}] "every port on its edge ([llength $wrong] wrong[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}])"

# Routing layers: signals on met1 to met4, met5 for power only
set high {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set power [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {$power && $layer eq "met5"} {
        incr supply_pins
      }
      if {($power && $layer ne "met5") || (!$power && $layer in {met5})} {
        lappend high "[$bterm getName] on $layer"
      }
    }
  }
}
verdict [expr {![llength $high]}] "signal pins below met5 and supply pins on met5 ([llength $high] wrong[expr {[llength $high] ? ", first [lindex $high 0]" : ""}])"
verdict [expr {$supply_pins > 0}] "vccd1 and vssd1 have block pins on met5 ($supply_pins shapes)"

set settings [read [open [file join [file dirname [info script]] .. flow settings.tcl]]]
regexp {MAX_ROUTING_LAYER\)\s+(\S+)} $settings -> top_layer
regexp {MIN_ROUTING_LAYER\)\s+(\S+)} $settings -> bottom_layer
verdict [expr {[info exists top_layer] && [info exists bottom_layer] && $bottom_layer eq "met1" && $top_layer eq "met4"}] \
  "flow routes signals on [expr {[info exists bottom_layer] ? $bottom_layer : "?"}] to [expr {[info exists top_layer] ? $top_layer : "?"}], target met1 to met4"

puts "floorplan check: [expr {$misses ? "FAIL ($misses misses)" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
