# Scan stitching after global placement: chains ordered by location, a lockup latch at each change of clock tree.

# Settings
# Globals set before sourcing take precedence over these defaults.
foreach {name value} {
  scan_chain_count 8
  scan_in_port scan_in
  scan_out_port scan_out
  scan_clock_port scan_clk
  scan_port_clock clk_smp
  scan_balance_limit 5.0
  scan_cut_window 1.5
  scan_column_width 200.0
  scan_strip_height 16.0
  scan_band_margin 10.0
  scan_lockup_master sky130_fd_sc_hd__dlxtn_1
  scan_lockup_master_high sky130_fd_sc_hd__dlxtp_1
  scan_sync_module_pattern {(^|\\)mpr_(reset_)?sync([^A-Za-z0-9]|$)}
  scan_sync_instance_patterns {}
} {
  if {![info exists ::$name]} {
    set ::$name $value
  }
}
# scan_balance_limit is the allowed (longest - shortest) / shortest in percent.
# scan_cut_window is how far in percent of the mean length a chain end may
# move from equal lengths to land on a change of domain or a row crossing.
# scan_column_width and scan_strip_height (um) set the serpentine: columns
# are walked west to east, strips inside a column up or down in turn.
# scan_band_margin (um) is how far legalisation may move a cell across the
# edge of a macro row, so links near an edge are judged both ways.
# scan_port_clock is the clock that the func SDC times scan_in and scan_out
# against (specification, "Scan"): the first and last flop of every chain sit
# on its tree, gated or not, so that no scan port takes a crossing in func.
# scan_sync_module_pattern matches the module names of synchronisers, whose
# stages stay together in their own order so that no chain ends on a stage
# other than the last one.

if {[info exists ::env(SCAN_CHAINS_JSON)]} {
  set ::scan_chains_json $::env(SCAN_CHAINS_JSON)
} elseif {![info exists ::scan_chains_json]} {
  if {[info exists ::env(FLOW_DIR)]} {
    set ::scan_chains_json [file join $::env(FLOW_DIR) scan_chains.json]
  } elseif {[info exists ::env(RESULTS_DIR)]} {
    set ::scan_chains_json [file join $::env(RESULTS_DIR) scan_chains.json]
  } else {
    set ::scan_chains_json scan_chains.json
  }
}

set ::scan_block [ord::get_db_block]
set ::scan_dbu [$::scan_block getDbUnitsPerMicron]

# Net tracing helpers
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc scan_cell_kind {master_name} {
  set cell [regsub {^sky130_fd_sc_hd__} $master_name ""]
  if {[regexp {^(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|bufbuf)_[0-9]+$} $cell]} {
    return buffer
  }
  if {[regexp {^(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $cell]} {
    return inverter
  }
  if {[regexp {^s?dlclkp_[0-9]+$} $cell]} {
    return clock_gate
  }
  if {[regexp {^mux2_[0-9]+$} $cell]} {
    return mux
  }
  return other
}

proc scan_input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Source of a net through buffers: INSTANCE/PIN, a port name, or nothing.
proc scan_source {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match "*dbBTerm" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {[scan_cell_kind [[$inst getMaster] getName]] ne "buffer"} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [scan_input_net $inst A]
  }
  return ""
}

# Clock domain of a flop or latch pin: root port or cell, the enables of the
# clock gates on the way, and the active edge. Root muxes are passed on the
# leg that does not come from the scan clock port.
proc scan_clock_domain {iterm} {
  set net [$iterm getNet]
  set inverted [expr {[[$iterm getMTerm] getName] eq "CLK_N" ? 1 : 0}]
  if {$net eq "NULL"} {
    return [list "unclocked" rise]
  }
  set cache_key "[$net getName]/$inverted"
  if {[info exists ::scan_domain_cache($cache_key)]} {
    return $::scan_domain_cache($cache_key)
  }
  set gates {}
  set root ""
  for {set step 0} {$step < 64} {incr step} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      set root "undriven [$net getName]"
      break
    }
    if {[string match "*dbBTerm" $driver]} {
      set root [$driver getName]
      break
    }
    set inst [$driver getInst]
    switch [scan_cell_kind [[$inst getMaster] getName]] {
      buffer {
        set net [scan_input_net $inst A]
      }
      inverter {
        set inverted [expr {1 - $inverted}]
        set net [scan_input_net $inst A]
      }
      clock_gate {
        lappend gates [scan_source [scan_input_net $inst GATE]]
        set net [scan_input_net $inst CLK]
      }
      mux {
        set leg0 [scan_input_net $inst A0]
        set leg1 [scan_input_net $inst A1]
        if {[scan_source $leg1] eq $::scan_clock_port} {
          set net $leg0
        } elseif {[scan_source $leg0] eq $::scan_clock_port} {
          set net $leg1
        } else {
          set root [$inst getName]
          break
        }
      }
      default {
        set root "[$inst getName]/[[$driver getMTerm] getName]"
        break
      }
    }
    if {$net eq "NULL"} {
      set root "open input of [$inst getName]"
      break
    }
  }
  set name $root
  foreach gate [lreverse $gates] {
    append name " gated by $gate"
  }
  set edge [expr {$inverted ? "fall" : "rise"}]
  set ::scan_domain_cache($cache_key) [list $name $edge]
  return [list $name $edge]
}

# Macro rows and bands
# Bands count from the south: even bands lie between rows, odd bands inside a
# row's height (channels between its macros). A link between two bands that
# have an odd band strictly between them crosses a macro row.
proc scan_band_of_y {y} {
  set band 0
  foreach row $::scan_rows {
    lassign $row low high
    if {$y < $low} {
      return $band
    }
    if {$y <= $high} {
      return [expr {$band + 1}]
    }
    incr band 2
  }
  return $band
}

# Band of a placed point as {nominal lowest highest}. Global placement leaves
# some cells over a macro, so such a point first moves to the macro's nearest
# edge, as legalisation will move the cell. The margin then covers the moves
# of legalisation near a row's edge.
proc scan_band {x y} {
  foreach macro $::scan_macros {
    lassign $macro left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set distances [list [expr {$x - $left}] [expr {$right - $x}] [expr {$y - $bottom}] [expr {$top - $y}]]
      set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      switch $nearest {
        0 { set x [expr {$left - 1.0}] }
        1 { set x [expr {$right + 1.0}] }
        2 { set y [expr {$bottom - 1.0}] }
        3 { set y [expr {$top + 1.0}] }
      }
    }
  }
  return [list [scan_band_of_y $y] [scan_band_of_y [expr {$y - $::scan_band_margin}]] \
              [scan_band_of_y [expr {$y + $::scan_band_margin}]]]
}

proc scan_rows_between {band_a band_b} {
  set low [expr {min($band_a, $band_b)}]
  set high [expr {max($band_a, $band_b)}]
  for {set band [expr {$low + 1}]} {$band < $high} {incr band} {
    if {$band % 2 == 1} {
      return 1
    }
  }
  return 0
}

# A link crosses a row if any of the bands its ends may take lie on both sides.
proc scan_crosses_row {band_a band_b} {
  lassign $band_a nominal_a low_a high_a
  lassign $band_b nominal_b low_b high_b
  return [expr {[scan_rows_between $low_a $high_b] || [scan_rows_between $high_a $low_b]}]
}

# Cost of a link from one island end to the next island start
# A rising-edge flop before a falling-edge one would lose a shift cycle, so
# that order is barred. Falling to rising needs no lockup.
proc scan_link_cost {from to} {
  lassign $from domain_a edge_a x_a y_a band_a
  lassign $to domain_b edge_b x_b y_b band_b
  set cost [expr {abs($x_a - $x_b) + abs($y_a - $y_b)}]
  # A chain end (the port, domain "") next to a register off the port clock: above
  # a row crossing, below a lost shift cycle.
  if {($domain_a eq "" && ![scan_on_port_clock $domain_b]) || ($domain_b eq "" && ![scan_on_port_clock $domain_a])} {
    set cost [expr {$cost + 1e7}]
  }
  if {$edge_a eq "rise" && $edge_b eq "fall"} {
    set cost [expr {$cost + 1e8}]
  }
  if {[scan_crosses_row $band_a $band_b]} {
    set cost [expr {$cost + 1e6}]
  }
  if {$domain_a ne $domain_b && !($edge_a eq "fall" && $edge_b eq "rise")} {
    set cost [expr {$cost + 1e4}]
  }
  return $cost
}

# True where a domain's root is the port clock (gated branches included).
proc scan_on_port_clock {domain} {
  return [expr {[lindex [split $domain " "] 0] eq $::scan_port_clock}]
}

proc scan_order_cost {order} {
  set cost 0.0
  set previous $::scan_port_end
  foreach step $order {
    lassign $step island reversed
    set ends $::scan_island_ends($island)
    if {$reversed} {
      set ends [lreverse $ends]
    }
    set cost [expr {$cost + [scan_link_cost $previous [lindex $ends 0]]}]
    set previous [lindex $ends 1]
  }
  # the last chain's end at its scan_out port, weighed as scan_link_cost weighs a chain end
  if {![scan_on_port_clock [lindex $previous 0]]} {
    set cost [expr {$cost + 1e7}]
  }
  # A run of islands off the port clock that covers the whole window of a chain end leaves
  # no cut on the port clock there (sign-off run 12's 611 clk_host flops covered the third
  # cut's window): weighed as a chain end off the port clock.
  set flops 0
  set block_start ""
  foreach step [concat $order [list {"" 0}]] {
    lassign $step island reversed
    set on_port [expr {$island eq "" || [scan_on_port_clock [lindex $::scan_island_ends($island) 0 0]]}]
    if {!$on_port && $block_start eq ""} {
      set block_start $flops
    }
    if {$on_port && $block_start ne ""} {
      for {set chain 1} {$chain < $::scan_chain_count} {incr chain} {
        if {$block_start < $chain * $::scan_cut_shortest && $chain * $::scan_cut_longest < $flops} {
          set cost [expr {$cost + 1e7}]
        }
      }
      set block_start ""
    }
    if {$island ne ""} {
      set flops [expr {$flops + $::scan_island_flops($island)}]
    }
  }
  return $cost
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scan_dbu}] \
              [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scan_dbu}]]
}

proc scan_json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# The stage runs in a procedure so that its variables stay out of the sourcing stage's scope.
proc scan_stitch_chains {} {
  set core [$::scan_block getCoreArea]
  set core_x [expr {[$core xMin] / double($::scan_dbu)}]
  set core_y [expr {[$core yMin] / double($::scan_dbu)}]

  # Scan flops
  set scan_flops {}
  set plain_flops 0
  foreach inst [$::scan_block getInsts] {
    set master [$inst getMaster]
    # Spare flops stay off the chains: their inputs are tied until a metal fix uses them.
    if {[string match spare_* [$inst getName]]} continue
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      lappend scan_flops $inst
    } elseif {[regexp {__e?df[a-z]+_[0-9]+$} [$master getName]]} {
      incr plain_flops
    }
  }
  if {[llength $scan_flops] == 0} {
    error "scan_stitch: no scan flops; source flow/scan_replace.tcl first"
  }
  if {$plain_flops > 0} {
    puts "scan_stitch: WARNING $plain_flops flops without scan stay out of the chains"
  }

  # Clock domain of every flop
  array unset ::scan_domain_cache
  array unset flop_domain
  array unset flop_edge
  array unset flop_clock_pin
  array unset domain_size
  foreach inst $scan_flops {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm CLK_N]
    }
    lassign [scan_clock_domain $clock_pin] domain edge
    set name [$inst getName]
    set flop_domain($name) $domain
    set flop_edge($name) $edge
    set flop_clock_pin($name) $clock_pin
    set key "$domain ($edge)"
    if {![info exists domain_size($key)]} {
      set domain_size($key) 0
    }
    incr domain_size($key)
  }
  foreach key [lsort [array names domain_size]] {
    puts [format "scan_stitch: domain %6d flops  %s" $domain_size($key) $key]
  }

  # Synchroniser stages
  # A flop belongs to a synchroniser when one of its enclosing modules matches
  # the pattern, or its name matches one of the instance patterns.
  array unset sync_group
  foreach inst $scan_flops {
    set name [$inst getName]
    set module [$inst getModule]
    while {$module ne "NULL"} {
      set module_inst [$module getModInst]
      if {[regexp $::scan_sync_module_pattern [$module getName]]} {
        set sync_group($name) [expr {$module_inst eq "NULL" ? [$module getName] : [$module_inst getHierarchicalName]}]
        break
      }
      if {$module_inst eq "NULL"} {
        break
      }
      set module [$module_inst getParent]
    }
    foreach pattern $::scan_sync_instance_patterns {
      if {![info exists sync_group($name)] && [string match $pattern $name]} {
        set sync_group($name) [string range $name 0 [expr {[string last "/" $name] - 1}]]
      }
    }
  }

  # Stage order inside each synchroniser: a stage whose D comes from another
  # stage's Q follows it.
  array unset next_stage
  array unset previous_stage
  foreach name [array names sync_group] {
    set inst [$::scan_block findInst $name]
    set source [scan_source [scan_input_net $inst D]]
    if {![regexp {^(.*)/Q$} $source -> source_name]} {
      continue
    }
    if {[info exists sync_group($source_name)] && $sync_group($source_name) eq $sync_group($name)} {
      set next_stage($source_name) $name
      set previous_stage($name) $source_name
    }
  }
  set first_stages [lsort [array names next_stage]]
  set sync_names {}
  foreach {name group} [array get sync_group] {
    lappend sync_names $group
  }
  puts "scan_stitch: [llength [array names sync_group]] synchroniser flops in\
    [llength [lsort -unique $sync_names]] groups, [llength $first_stages] stages that feed a next stage"

  # Units: a synchroniser's stages in order, every other flop alone
  set units {}
  foreach inst $scan_flops {
    set name [$inst getName]
    if {[info exists previous_stage($name)]} {
      continue
    }
    set members [list $name]
    while {[info exists next_stage([lindex $members end])]} {
      lappend members $next_stage([lindex $members end])
    }
    lassign [scan_center $inst] x y
    lappend units [list $members $flop_domain($name) $flop_edge($name) $x $y]
  }

  # Macro rows
  set ::scan_macros {}
  foreach inst [$::scan_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::scan_macros [list [expr {[$box xMin] / double($::scan_dbu)}] [expr {[$box yMin] / double($::scan_dbu)}] \
                                  [expr {[$box xMax] / double($::scan_dbu)}] [expr {[$box yMax] / double($::scan_dbu)}]]
    }
  }
  set ::scan_rows {}
  foreach box [lsort -real -index 1 $::scan_macros] {
    lassign $box left low right high
    if {[llength $::scan_rows] > 0 && $low < [lindex $::scan_rows end 1]} {
      set row [lindex $::scan_rows end]
      set ::scan_rows [lreplace $::scan_rows end end [list [lindex $row 0] [expr {max([lindex $row 1], $high)}]]]
    } else {
      lappend ::scan_rows [list $low $high]
    }
  }
  foreach row $::scan_rows {
    puts [format "scan_stitch: macro row from y = %.1f to %.1f um" {*}$row]
  }

  # Islands: the units of one domain in bands that need no row crossing,
  # walked in a serpentine
  array unset island_units
  array unset ::scan_island_ends
  array unset ::scan_island_flops
  foreach unit $units {
    lassign $unit members domain edge x y
    lappend domain_units([list $domain $edge]) [linsert $unit end [scan_band $x $y]]
  }
  set islands {}
  foreach key [lsort [array names domain_units]] {
    set keyed {}
    foreach unit $domain_units($key) {
      lappend keyed [list [lindex $unit 5 0] $unit]
    }
    set groups {}
    set group {}
    set last_band ""
    foreach item [lsort -integer -index 0 $keyed] {
      lassign $item band unit
      if {$last_band ne "" && [scan_rows_between $last_band $band]} {
        lappend groups $group
        set group {}
      }
      lappend group $unit
      set last_band $band
    }
    lappend groups $group
    foreach group $groups {
      set bands {}
      foreach unit $group {
        lappend bands [lindex $unit 5 0]
      }
      set bands [lsort -integer -unique $bands]
      set keyed {}
      foreach unit $group {
        lassign $unit members domain edge x y band
        set nominal [lindex $band 0]
        set column [expr {int(floor(($x - $core_x) / $::scan_column_width))}]
        set strip [expr {int(floor(($y - $core_y) / $::scan_strip_height))}]
        set band_parity [expr {[lsearch -exact $bands $nominal] % 2}]
        set column_key [expr {$band_parity ? -$column : $column}]
        set strip_key [expr {($column + $band_parity) % 2 ? -$strip : $strip}]
        set x_key [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $nominal $column_key $strip_key $x_key $unit]
      }
      set keyed [lsort -real -index 3 $keyed]
      set keyed [lsort -integer -index 2 $keyed]
      set keyed [lsort -integer -index 1 $keyed]
      set keyed [lsort -integer -index 0 $keyed]
      set ordered {}
      foreach item $keyed {
        lappend ordered [lindex $item 4]
      }
      set island [llength $islands]
      lappend islands $island
      set island_units($island) $ordered
      set ends {}
      foreach unit [list [lindex $ordered 0] [lindex $ordered end]] {
        lassign $unit members domain edge x y band
        lappend ends [list $domain $edge $x $y $band]
      }
      set ::scan_island_ends($island) $ends
      set ::scan_island_flops($island) 0
      foreach unit $ordered {
        incr ::scan_island_flops($island) [llength [lindex $unit 0]]
      }
    }
  }
  puts "scan_stitch: [llength $units] units in [llength $islands] islands"
  # Chain lengths in the wider of the two cut windows below, for the order's cost.
  set mean [expr {double([llength $scan_flops]) / $::scan_chain_count}]
  set ::scan_cut_shortest [expr {int(floor($mean * (1.0 - $::scan_balance_limit / 200.0)))}]
  set ::scan_cut_longest [expr {int(ceil($mean * (1.0 + $::scan_balance_limit / 200.0)))}]

  # Island order: greedy from the scan ports, falling-edge islands first,
  # then single moves while the cost falls.
  set die [$::scan_block getDieArea]
  set port_x 0.0
  set port_y 0.0
  set port_count 0
  foreach bterm [$::scan_block getBTerms] {
    if {[string match "$::scan_in_port*" [$bterm getName]]} {
      set box [$bterm getBBox]
      set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 2.0 / $::scan_dbu}]
      set port_y [expr {$port_y + ([$box yMin] + [$box yMax]) / 2.0 / $::scan_dbu}]
      incr port_count
    }
  }
  if {$port_count > 0} {
    set port_x [expr {$port_x / $port_count}]
    set port_y [expr {$port_y / $port_count}]
  }
  set ::scan_port_end [list "" fall $port_x $port_y [scan_band $port_x $port_y]]

  set remaining $islands
  set order {}
  set previous $::scan_port_end
  while {[llength $remaining] > 0} {
    set has_fall 0
    foreach island $remaining {
      if {[lindex $::scan_island_ends($island) 0 1] eq "fall"} {
        set has_fall 1
      }
    }
    set best ""
    foreach island $remaining {
      if {$has_fall && [lindex $::scan_island_ends($island) 0 1] ne "fall"} {
        continue
      }
      foreach reversed {0 1} {
        set ends $::scan_island_ends($island)
        if {$reversed} {
          set ends [lreverse $ends]
        }
        set cost [scan_link_cost $previous [lindex $ends 0]]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $island $reversed [lindex $ends 1]]
        }
      }
    }
    lassign $best cost island reversed previous
    lappend order [list $island $reversed]
    set remaining [lsearch -all -inline -not -exact $remaining $island]
  }
  set order_cost [scan_order_cost $order]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set index 0} {$index < [llength $order]} {incr index} {
      set island [lindex $order $index 0]
      set rest [lreplace $order $index $index]
      set best ""
      for {set position 0} {$position <= [llength $rest]} {incr position} {
        foreach reversed {0 1} {
          set candidate [linsert $rest $position [list $island $reversed]]
          set cost [scan_order_cost $candidate]
          if {$cost < $order_cost - 1e-6 && ($best eq "" || $cost < [lindex $best 0])} {
            set best [list $cost $candidate]
          }
        }
      }
      if {$best ne ""} {
        lassign $best order_cost order
        set improved 1
      }
    }
    if {!$improved} {
      break
    }
  }

  # One sequence of units and the penalty of each link in it
  set sequence {}
  foreach step $order {
    lassign $step island reversed
    set ordered $island_units($island)
    if {$reversed} {
      set ordered [lreverse $ordered]
    }
    lappend sequence {*}$ordered
  }
  set penalties {}
  set sizes {}
  for {set index 0} {$index < [llength $sequence]} {incr index} {
    set unit [lindex $sequence $index]
    lappend sizes [llength [lindex $unit 0]]
    if {$index + 1 < [llength $sequence]} {
      set next [lindex $sequence [expr {$index + 1}]]
      lassign $unit members_a domain_a edge_a x_a y_a band_a
      lassign $next members_b domain_b edge_b x_b y_b band_b
      set penalty [expr {[scan_link_cost [list $domain_a $edge_a 0 0 $band_a] [list $domain_b $edge_b 0 0 $band_b]]}]
      lappend penalties $penalty
    }
  }

  # Chain ends: lengths within the cut window around the mean, choosing the
  # ends that remove the most link penalty (row crossings first, then lockups).
  set total_flops [llength $scan_flops]
  set chain_count $::scan_chain_count
  set unit_count [llength $sequence]
  set cumulative [list 0]
  foreach size $sizes {
    lappend cumulative [expr {[lindex $cumulative end] + $size}]
  }
  set mean [expr {double($total_flops) / $chain_count}]
  set cut_found 0
  foreach window [list $::scan_cut_window [expr {$::scan_balance_limit / 2.0}]] {
    set shortest [expr {int(floor($mean * (1.0 - $window / 100.0)))}]
    set longest [expr {int(ceil($mean * (1.0 + $window / 100.0)))}]
    while {$longest - $shortest > $shortest * $::scan_balance_limit / 100.0} {
      if {$longest - $mean > $mean - $shortest} {
        incr longest -1
      } else {
        incr shortest
      }
    }
    array unset best_saving
    array unset best_from
    set best_saving(0,0) 0.0
    for {set chain 1} {$chain <= $chain_count} {incr chain} {
      for {set boundary 1} {$boundary <= $unit_count} {incr boundary} {
        set flops_here [lindex $cumulative $boundary]
        if {$flops_here < $chain * $shortest || $flops_here > $chain * $longest} {
          continue
        }
        if {$chain == $chain_count && $boundary != $unit_count} {
          continue
        }
        # an inner cut ends one chain and starts the next: both on the port clock
        if {$boundary < $unit_count && !([scan_on_port_clock [lindex $sequence [expr {$boundary - 1}] 1]] && [scan_on_port_clock [lindex $sequence $boundary 1]])} {
          continue
        }
        set saving_here [expr {$boundary < $unit_count ? [lindex $penalties [expr {$boundary - 1}]] : 0.0}]
        set first_start [expr {[lsearch -bisect -integer $cumulative [expr {$flops_here - $longest - 1}]] + 1}]
        set last_start [lsearch -bisect -integer $cumulative [expr {$flops_here - $shortest}]]
        for {set start $first_start} {$start <= $last_start} {incr start} {
          if {![info exists best_saving([expr {$chain - 1}],$start)]} {
            continue
          }
          set saving [expr {$best_saving([expr {$chain - 1}],$start) + $saving_here}]
          if {![info exists best_saving($chain,$boundary)] || $saving > $best_saving($chain,$boundary)} {
            set best_saving($chain,$boundary) $saving
            set best_from($chain,$boundary) $start
          }
        }
      }
    }
    if {[info exists best_saving($chain_count,$unit_count)]} {
      set cut_found 1
      break
    }
  }
  if {!$cut_found} {
    error "scan_stitch: no cut of $unit_count units into $chain_count chains within $::scan_balance_limit %"
  }
  set boundaries [list $unit_count]
  set boundary $unit_count
  for {set chain $chain_count} {$chain > 0} {incr chain -1} {
    set boundary $best_from($chain,$boundary)
    set boundaries [linsert $boundaries 0 $boundary]
  }
  foreach unit [list [lindex $sequence 0] [lindex $sequence end]] {
    if {![scan_on_port_clock [lindex $unit 1]]} {
      error "scan_stitch: a chain starts or ends on [lindex $unit 0 0] in [lindex $unit 1], off $::scan_port_clock"
    }
  }

  # Connect the chains
  set lockup_low [[ord::get_db] findMaster $::scan_lockup_master]
  set lockup_high [[ord::get_db] findMaster $::scan_lockup_master_high]
  set chains {}
  set lockup_total 0
  set crossings_left 0
  set wire_length 0.0
  set longest_link 0.0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_bterm [$::scan_block findBTerm "$::scan_in_port\[$chain\]"]
    set out_bterm [$::scan_block findBTerm "$::scan_out_port\[$chain\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
      error "scan_stitch: port $::scan_in_port\[$chain\] or $::scan_out_port\[$chain\] is missing"
    }
    set link_net [$in_bterm getNet]
    if {$link_net eq "NULL"} {
      set link_net [odb::dbNet_create $::scan_block [$in_bterm getName]]
      $in_bterm connect $link_net
    }
    set flops {}
    set lockups {}
    set segments {}
    set previous ""
    foreach unit [lrange $sequence [lindex $boundaries $chain] [expr {[lindex $boundaries [expr {$chain + 1}]] - 1}]] {
      lassign $unit members domain edge x y band
      foreach name $members {
        set inst [$::scan_block findInst $name]
        if {$previous ne "" && $flop_domain($previous) ne $domain && $flop_edge($previous) eq $edge} {
          # Lockup latch, open in the launching flop's idle clock phase
          set clock_pin $flop_clock_pin($previous)
          set lockup_name "scan_lockup_${chain}_[llength $lockups]"
          if {[[$clock_pin getMTerm] getName] eq "CLK_N"} {
            set latch [odb::dbInst_create $::scan_block $lockup_high $lockup_name]
            [$latch findITerm GATE] connect [$clock_pin getNet]
          } else {
            set latch [odb::dbInst_create $::scan_block $lockup_low $lockup_name]
            [$latch findITerm GATE_N] connect [$clock_pin getNet]
          }
          [$latch findITerm D] connect $link_net
          set link_net [odb::dbNet_create $::scan_block "${lockup_name}_q"]
          [$latch findITerm Q] connect $link_net
          set location [[$::scan_block findInst $previous] getLocation]
          $latch setLocation [lindex $location 0] [lindex $location 1]
          $latch setPlacementStatus PLACED
          lappend lockups [list $lockup_name $previous $name $flop_domain($previous) $domain]
          incr lockup_total
        }
        if {$previous ne "" && $flop_edge($previous) eq "rise" && $edge eq "fall"} {
          puts "scan_stitch: WARNING link $previous -> $name goes from a rising to a falling edge and loses a shift cycle"
        }
        if {$previous ne ""} {
          lassign [scan_center [$::scan_block findInst $previous]] x_previous y_previous
          lassign [scan_center $inst] x_here y_here
          if {[scan_crosses_row [scan_band $x_previous $y_previous] [scan_band $x_here $y_here]]} {
            incr crossings_left
            puts "scan_stitch: WARNING link $previous -> $name crosses a macro row or may after legalisation"
          }
          set link_length [expr {abs($x_here - $x_previous) + abs($y_here - $y_previous)}]
          set wire_length [expr {$wire_length + $link_length}]
          set longest_link [expr {max($longest_link, $link_length)}]
        }
        if {$previous eq "" || $flop_domain($previous) ne $domain || $flop_edge($previous) ne $edge} {
          lappend segments [list $domain $edge [llength $flops]]
        }
        set scan_pin [$inst findITerm SCD]
        $scan_pin disconnect
        $scan_pin connect $link_net
        set q_pin [$inst findITerm Q]
        set link_net [$q_pin getNet]
        if {$link_net eq "NULL"} {
          set link_net [odb::dbNet_create $::scan_block "${name}_scan_q"]
          $q_pin connect $link_net
        }
        lappend flops $name
        set previous $name
      }
    }

    # Chain output: the tie that held the port low is taken off
    set old_net [$out_bterm getNet]
    set out_buffer NULL
    if {$old_net ne "NULL"} {
      set driver [scan_driver $old_net]
      if {$driver ne "NULL" && ![string match "*dbBTerm" $driver]
          && [scan_cell_kind [[[$driver getInst] getMaster] getName]] eq "buffer"
          && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 1} {
        set out_buffer [$driver getInst]
      }
    }
    if {$out_buffer ne "NULL"} {
      set buffer_input [$out_buffer findITerm A]
      set dead_net [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $link_net
    } else {
      set dead_net $old_net
      if {$old_net ne "NULL"} {
        $out_bterm disconnect
      }
      $out_bterm connect $link_net
    }
    while {$dead_net ne "NULL" && [llength [$dead_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$dead_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        break
      }
      set driver [scan_driver $dead_net]
      odb::dbNet_destroy $dead_net
      set dead_net NULL
      if {$driver ne "NULL" && ![string match "*dbBTerm" $driver]} {
        set dead_inst [$driver getInst]
        set kind [scan_cell_kind [[$dead_inst getMaster] getName]]
        if {$kind eq "buffer"} {
          set dead_net [scan_input_net $dead_inst A]
          odb::dbInst_destroy $dead_inst
        } elseif {[string match "*__conb_1" [[$dead_inst getMaster] getName]]} {
          set other_used 0
          foreach iterm [$dead_inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              set other_used 1
            }
          }
          if {!$other_used} {
            odb::dbInst_destroy $dead_inst
          }
        }
      }
    }
    lappend chains [list $chain $flops $lockups $segments]
  }

  # Supply pins of the lockup latches, by the rules that the floorplan set
  if {$lockup_total > 0 && [catch {global_connect} message]} {
    puts "scan_stitch: WARNING global_connect: $message"
  }

  # Summary
  set lengths {}
  foreach entry $chains {
    lappend lengths [llength [lindex $entry 1]]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set balance [expr {100.0 * ($longest - $shortest) / $shortest}]
  puts "scan_stitch: $chain_count chains, lengths $lengths, balance [format %.2f $balance] %"
  puts "scan_stitch: $lockup_total lockup latches, $crossings_left links across a macro row"
  puts [format "scan_stitch: links between flops %.0f um in all, %.1f um on average, %.0f um at most" \
    $wire_length [expr {$wire_length / max(1, $total_flops - $chain_count)}] $longest_link]
  foreach entry $chains {
    foreach lockup [lindex $entry 2] {
      lassign $lockup lockup_name after before from to
      puts "scan_stitch: $lockup_name from $from to $to"
    }
  }

  # Chain description
  file mkdir [file dirname $::scan_chains_json]
  set out [open $::scan_chains_json w]
  puts $out "{"
  puts $out "  \"design\": [scan_json_string [$::scan_block getName]],"
  puts $out "  \"scan_enable\": [scan_json_string [expr {[info exists ::scan_enable_port] ? $::scan_enable_port : "scan_en"}]],"
  puts $out "  \"scan_clock\": [scan_json_string $::scan_clock_port],"
  puts $out "  \"chain_count\": $chain_count,"
  puts $out "  \"flop_count\": $total_flops,"
  puts $out "  \"balance_percent\": [format %.3f $balance],"
  puts $out "  \"lockup_count\": $lockup_total,"
  puts $out "  \"row_crossings\": $crossings_left,"
  puts $out "  \"synchroniser_first_stages\": \["
  set items {}
  foreach name $first_stages {
    lappend items "    [scan_json_string $name]"
  }
  puts $out "[join $items ",\n"]"
  puts $out "  \],"
  puts $out "  \"chains\": \["
  set chain_items {}
  foreach entry $chains {
    lassign $entry chain flops lockups segments
    set text "    {\n"
    append text "      \"index\": $chain,\n"
    append text "      \"scan_in\": [scan_json_string "$::scan_in_port\[$chain\]"],\n"
    append text "      \"scan_out\": [scan_json_string "$::scan_out_port\[$chain\]"],\n"
    append text "      \"length\": [llength $flops],\n"
    set segment_items {}
    foreach segment $segments {
      lassign $segment domain edge first
      lappend segment_items "        {\"domain\": [scan_json_string $domain], \"edge\": \"$edge\", \"first\": $first}"
    }
    append text "      \"segments\": \[\n[join $segment_items ",\n"]\n      \],\n"
    set lockup_items {}
    foreach lockup $lockups {
      lassign $lockup lockup_name after before from to
      lappend lockup_items "        {\"name\": [scan_json_string $lockup_name], \"after\": [scan_json_string $after],\
   \"before\": [scan_json_string $before], \"from\": [scan_json_string $from], \"to\": [scan_json_string $to]}"
    }
    append text "      \"lockups\": \[[expr {[llength $lockup_items] ? "\n[join $lockup_items ",\n"]\n      " : ""}]\],\n"
    set flop_items {}
    foreach name $flops {
      lappend flop_items "        [scan_json_string $name]"
    }
    append text "      \"flops\": \[\n[join $flop_items ",\n"]\n      \]\n"
    append text "    }"
    lappend chain_items $text
  }
  puts $out [join $chain_items ",\n"]
  puts $out "  \]"
  puts $out "}"
  close $out
  puts "scan_stitch: chain description in $::scan_chains_json"
}

scan_stitch_chains
