# Spare cells for metal-only changes: groups on a grid over the centre band, placed and fixed
# before global placement (specification, Floorplan, "Spare cells").
#
# Every spare instance is named spare_gNNN_ROLE and every group's tie net spare_gNNN_lo, so
# that an ECO script and scripts/check_spares.tcl find them by the one prefix.

# Mix of one group, by row of the group: {master role}. The scan flop is sdfxtp_1, the kit's
# scan twin of the design's dfxtp_1, so that a register added by a metal fix can be stitched
# into a chain and the block stays full scan; its scan mux also serves as a 2:1 mux.
# a21oi_1 is the and-or cell: the kit's smallest, and with the group's inverter an a21o.
# Cell widths add to 13.80 um and 14.26 um a row.
set spare_prefix spare_
set spare_group_rows {
  {{sky130_fd_sc_hd__sdfxtp_1 dff} {sky130_fd_sc_hd__mux2_1 mux2}}
  {{sky130_fd_sc_hd__nand2_1 nand2_0} {sky130_fd_sc_hd__nand2_1 nand2_1}
   {sky130_fd_sc_hd__nor2_1 nor2_0} {sky130_fd_sc_hd__nor2_1 nor2_1}
   {sky130_fd_sc_hd__conb_1 tie}
   {sky130_fd_sc_hd__inv_2 inv_0} {sky130_fd_sc_hd__inv_2 inv_1}
   {sky130_fd_sc_hd__a21oi_1 a21oi} {sky130_fd_sc_hd__buf_4 buf}}
}
# Every spare keeps one free site each side. The flow pads conb_1 so for npc.2, and the ECO's
# npc.2 step moves the right cell of a bad pair, which a fixed spare cannot be: with a free
# site between them no spare abuts any cell.
set spare_padding_sites 1

# Grid: 18 columns by 6 rows over the centre band (specification, "Spare cells": 108 groups,
# about 177 um by 172 um pitch on release 1.1's band of 3,180 x 1,032 um).
set spare_columns 18
set spare_rows 6

# Net that the domain's root clock mux drives: the port's net, through any buffers, to the
# first cell that is not a buffer, and that cell's output.
proc spare_root_net {block port} {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} { return $net }
    set inst [[lindex $loads 0] getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set next [$iterm getNet] }
    }
    set liberty [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$liberty eq "NULL" || ![$liberty is_buffer]} { return $next }
    set net $next
  }
}

# Centre band: the tallest full-width strip of the core that no blockage, hard (macros and
# halos) or soft (channels, gaps and their mouths), crosses. Returns {x0 y0 x1 y1} in dbu.
proc spare_band {block} {
  set core [$block getCoreArea]
  set free [list [list [$core yMin] [$core yMax]]]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax]} continue
    set next {}
    foreach span $free {
      lassign $span lo hi
      if {[$box yMax] <= $lo || [$box yMin] >= $hi} { lappend next $span; continue }
      if {[$box yMin] > $lo} { lappend next [list $lo [$box yMin]] }
      if {[$box yMax] < $hi} { lappend next [list [$box yMax] $hi] }
    }
    set free $next
  }
  set best {0 0}
  foreach span $free {
    if {[lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} { set best $span }
  }
  return [list [$core xMin] [lindex $best 0] [$core xMax] [lindex $best 1]]
}

# Occupied x intervals by row origin y, from every placed standard cell (taps at this stage).
# Macros lie outside the band and are left out.
proc spare_occupancy {block} {
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    dict lappend taken [$b yMin] [list [$b xMin] [$b xMax]]
  }
  return $taken
}

# First site-aligned x at or after x whose span [x - pad, x + width + pad) is free in the row.
proc spare_free_x {row taken x width pad} {
  set origin [lindex [$row getOrigin] 0]
  set site [[$row getSite] getWidth]
  set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
  set row_end [expr {$origin + [$row getSiteCount] * $site}]
  while {$x + $width + $pad <= $row_end} {
    set clash 0
    foreach span $taken {
      lassign $span lo hi
      if {$x + $width + $pad > $lo && $x - $pad < $hi} {
        set clash 1
        set x [expr {$origin + int(ceil(double($hi + $pad - $origin) / $site)) * $site}]
        break
      }
    }
    if {!$clash} { return $x }
  }
  error "spares: no free span of [expr {$width / 1000.0}] um in row [$row getName]"
}

proc place_spare_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [spare_root_net $block clk_smp]
  lassign [spare_band $block] bx0 by0 bx1 by1
  set pitch_x [expr {($bx1 - $bx0) / double($::spare_columns)}]
  set pitch_y [expr {($by1 - $by0) / double($::spare_rows)}]
  # Rows are cut at the macros' halos, so one y may hold several row segments.
  set rows_by_y [dict create]
  foreach row [$block getRows] { dict lappend rows_by_y [lindex [$row getOrigin] 1] $row }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set first_y [tcl::mathfunc::min {*}[dict keys $rows_by_y]]
  set occupancy [spare_occupancy $block]
  set area 0.0
  set group 0
  set untouchable {}
  for {set j 0} {$j < $::spare_rows} {incr j} {
    for {set i 0} {$i < $::spare_columns} {incr i} {
      set cx [expr {$bx0 + ($i + 0.5) * $pitch_x}]
      set cy [expr {$by0 + ($j + 0.5) * $pitch_y}]
      set name [format "%sg%03d" $::spare_prefix $group]
      set lo [odb::dbNet_create $block ${name}_lo]
      set insts {}
      # The group's first row is the one nearest its grid point; its next rows lie above.
      set r0 [expr {int(round(($cy - $first_y) / double($row_height)))}]
      foreach cells $::spare_group_rows offset {0 1 2 3} {
        if {$cells eq ""} break
        set row_y [expr {$first_y + ($r0 + $offset) * $row_height}]
        set row ""
        foreach segment [dict get $rows_by_y $row_y] {
          set b [$segment getBBox]
          if {[$b xMin] <= $cx && $cx < [$b xMax]} { set row $segment }
        }
        if {$row eq ""} { error "spares: no row at $row_y under grid point $cx" }
        set taken [expr {[dict exists $occupancy $row_y] ? [dict get $occupancy $row_y] : {}}]
        set width 0
        foreach cell $cells { incr width [[$db findMaster [lindex $cell 0]] getWidth] }
        set x [expr {int($cx - $width / 2)}]
        foreach cell $cells {
          lassign $cell master_name role
          set master [$db findMaster $master_name]
          set pad [expr {$::spare_padding_sites * $site}]
          set x [spare_free_x $row $taken $x [$master getWidth] $pad]
          set inst [odb::dbInst_create $block $master ${name}_$role]
          $inst setOrient [$row getOrient]
          $inst setLocation $x [lindex [$row getOrigin] 1]
          $inst setPlacementStatus FIRM
          lappend taken [list [expr {$x - $pad}] [expr {$x + [$master getWidth] + $pad}]]
          dict lappend occupancy $row_y [lindex $taken end]
          set x [expr {$x + [$master getWidth] + $pad}]
          dict set insts $role $inst
          set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
      }
      # Inputs tied low through the group's tie cell; outputs open. The flop's clock pin is on
      # clk_smp's root net, so that check_setup finds no unclocked register and a register
      # that a fix wires in runs at the domain's balanced latency.
      [[dict get $insts tie] findITerm LO] connect $lo
      dict for {role inst} $insts {
        if {$role eq "tie"} continue
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          if {$role eq "dff" && [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $lo
          }
        }
        if {$role ne "dff"} { lappend untouchable $inst }
      }
      lappend untouchable [dict get $insts tie] $lo
      incr group
    }
  }
  # Supplies first: global_connect skips a dont_touch instance (ODB-0383).
  global_connect
  # The flop stays free: the tree builder reconnects its clock pin (ODB-0370 on a dont_touch
  # sink). Nothing else may resize, move or buffer a spare or its tie net.
  foreach object $untouchable { $object setDoNotTouch 1 }
  puts [format "spares: %d groups of %d cells, %.0f um2, grid %d x %d at %.1f x %.1f um pitch over the band %.2f %.2f %.2f %.2f um" \
    $group [expr {[llength [concat {*}$::spare_group_rows]]}] $area $::spare_columns $::spare_rows \
    [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [expr {$bx0 / double($dbu)}] [expr {$by0 / double($dbu)}] \
    [expr {$bx1 / double($dbu)}] [expr {$by1 / double($dbu)}]]
  puts "spares: flop clock pins on [$clock_net getName]"
}
