# Spare-cell check on one database (specification, Floorplan, "Spare cells"); exits 1 on a failure

# specification
# Group mix by role, the distance bound and the clock ports, as the specification states them.
# They are typed in here rather than read from flow/spares.tcl, so that the check holds the
# flow to the specification and not to itself.
set group_count 108
set group_roles {
  dff     sky130_fd_sc_hd__sdfxtp_1
  mux2    sky130_fd_sc_hd__mux2_1
  nand2_0 sky130_fd_sc_hd__nand2_1
  nand2_1 sky130_fd_sc_hd__nand2_1
  nor2_0  sky130_fd_sc_hd__nor2_1
  nor2_1  sky130_fd_sc_hd__nor2_1
  inv_0   sky130_fd_sc_hd__inv_2
  inv_1   sky130_fd_sc_hd__inv_2
  a21oi   sky130_fd_sc_hd__a21oi_1
  buf     sky130_fd_sc_hd__buf_4
  tie     sky130_fd_sc_hd__conb_1
}
set reach_bound 150.0
set spare_clock clk_smp
set shift_clock scan_clk
set clock_ports {clk_smp clk_ref clk_host scan_clk}

# failures
# Each failure is counted; the first few of each kind are printed, so that a badly broken
# database still gives a readable log.
set failures 0
set failure_kinds [dict create]
set shown_per_kind 10
proc fail {kind text} {
  global failures failure_kinds shown_per_kind
  incr failures
  dict incr failure_kinds $kind
  if {[dict get $failure_kinds $kind] <= $shown_per_kind} {
    puts "check-spares: FAIL: $kind: $text"
  }
}
proc finish {} {
  global failures failure_kinds shown_per_kind summary
  dict for {kind count} $failure_kinds {
    if {$count > $shown_per_kind} {
      puts "check-spares: FAIL: $kind: [expr {$count - $shown_per_kind}] more not listed"
    }
  }
  if {$failures} {
    puts "check-spares: FAIL ($failures failures)"
    exit 1
  }
  puts "check-spares: PASS [join $summary {, }]"
  exit 0
}
set summary {}

# database
if {![info exists ::env(SPARES_DB)] || $::env(SPARES_DB) eq ""} {
  fail database "SPARES_DB is not set"
  finish
}
set database $::env(SPARES_DB)
if {![file readable $database]} {
  fail database "$database cannot be read"
  finish
}
if {[catch {read_db $database} message]} {
  fail database "$database: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail database "$database holds no block"
  finish
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "check-spares: database $database"

proc cell_kind {inst} {
  return [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]
}
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ---------------------------------------------------------------------------------------------
# Groups: names, masters, completeness

set groups [dict create]
set spare_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  lappend spare_insts $inst
  if {![regexp {^spare_g([0-9]{3})_(.+)$} $name -> number role] || ![dict exists $group_roles $role]} {
    fail name "$name is no spare_gNNN_ROLE of the specification's roles"
    continue
  }
  set group [scan $number %d]
  if {$group >= $group_count} {
    fail group "$name lies in group $number, beyond the $group_count groups"
    continue
  }
  dict set groups $group $role $inst
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $group_roles $role]} {
    fail master "$name is $master, not [dict get $group_roles $role]"
  }
}
if {![llength $spare_insts]} {
  fail groups "no spare cells (spare_*) in the database"
  finish
}

set by_master [dict create]
foreach inst $spare_insts { dict incr by_master [[$inst getMaster] getName] }
puts "check-spares: [llength $spare_insts] spare cells in [dict size $groups] groups (expected $group_count x [dict size $group_roles] = [expr {$group_count * [dict size $group_roles]}])"
foreach master [lsort [dict keys $by_master]] {
  puts [format "check-spares:   %-28s %4d" $master [dict get $by_master $master]]
}
for {set group 0} {$group < $group_count} {incr group} {
  set name [format spare_g%03d $group]
  if {![dict exists $groups $group]} {
    fail group "$name: no cell of the group"
    continue
  }
  foreach role [dict keys $group_roles] {
    if {![dict exists $groups $group $role]} { fail group "$name: ${name}_$role missing" }
  }
}
set complete 0
dict for {group members} $groups {
  if {[dict size $members] == [dict size $group_roles]} { incr complete }
}
lappend summary "$complete of $group_count groups complete"

# ---------------------------------------------------------------------------------------------
# Placement status and dont_touch
# Every spare is FIRM. Every spare but the flop is dont_touch, and so is each tie net; the flop
# stays free because the tree builder reconnects its clock pin.

dict for {group members} $groups {
  dict for {role inst} $members {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail placement "[$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
    if {$role ne "dff" && ![$inst isDoNotTouch]} {
      fail dont_touch "[$inst getName] is not dont_touch"
    }
  }
}

# ---------------------------------------------------------------------------------------------
# Clock networks
# Traced forward from each clock port through buffers, inverters, the data legs of the root
# muxes and the clock input of the clock gates, by cell function read from the master's name.
# A load that is neither one of those nor a clock or macro pin is not understood, and fails,
# so that an unknown tree cell cannot cut a network short unseen. A net behind a root mux lies
# in the networks of both its functional clock and scan_clk.

set pass_through {
  {^(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|bufbuf)_[0-9]+$} {A}       {X}
  {^(inv|clkinv|clkinvlp|bufinv)_[0-9]+$}                                          {A}       {Y}
  {^mux2i?_[0-9]+$}                                                                {A0 A1}   {X Y}
  {^s?dlclkp_[0-9]+$}                                                              {CLK}     {GCLK}
}
proc clock_network {port} {
  global block pass_through
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail clock "port $port missing or unconnected"
    return {}
  }
  set found [dict create]
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set passed 0
      foreach {pattern inputs outputs} $pass_through {
        if {![regexp $pattern [cell_kind $inst]] || $pin ni $inputs} continue
        set passed 1
        foreach output $outputs {
          set out [$inst findITerm $output]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
      if {$passed} continue
      # sinks: register and latch clock pins, SRAM pins, antenna diodes
      if {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      if {[$master getType] eq "CORE_ANTENNACELL"} continue
      fail clock "$port network: load [$inst getName]/$pin ([$master getName]) not understood"
    }
  }
  return $found
}

set clock_nets [dict create]
foreach port $clock_ports {
  set network [clock_network $port]
  dict for {name net} $network { dict lappend clock_nets $name $port }
  puts "check-spares: clock network of $port: [dict size $network] nets"
  if {$port eq $spare_clock} { set spare_clock_nets $network }
  if {$port eq $shift_clock} { set shift_clock_nets $network }
}

# ---------------------------------------------------------------------------------------------
# Scan chain nets: every net on a scan input or scan enable of a scan flop that is no spare,
# and the nets of the chain ports

set chain_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set chain_nets [[$iterm getNet] getName] 1 }
  }
}
foreach bterm [$block getBTerms] {
  if {![regexp {^(scan_en|scan_in\[[0-9]+\]|scan_out\[[0-9]+\])$} [$bterm getName]]} continue
  if {[$bterm getNet] ne "NULL"} { dict set chain_nets [[$bterm getNet] getName] 1 }
}
puts "check-spares: scan chain nets (SCD, SCE of the design's scan flops, scan_en, scan_in, scan_out): [dict size $chain_nets]"
if {![dict size $chain_nets]} {
  fail chain "no scan flop in the design, so chain nets cannot be told apart"
}

# ---------------------------------------------------------------------------------------------
# Ties, the flop's clock, open outputs, chain and tree nets

set flop_clock_nets [dict create]
dict for {group members} $groups {
  set name [format spare_g%03d $group]
  set tie_name ${name}_lo
  set tie_net [$block findNet $tie_name]

  # Tie net: driven by the group's tie LO alone, loaded by the group's spares alone
  if {$tie_net eq "NULL"} {
    fail tie "$tie_name missing"
  } else {
    if {![$tie_net isDoNotTouch]} { fail dont_touch "net $tie_name is not dont_touch" }
    if {[llength [$tie_net getBTerms]]} { fail tie "$tie_name reaches a port" }
    set drivers {}
    foreach iterm [$tie_net getITerms] {
      set owner [[$iterm getInst] getName]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} { lappend drivers $owner/$pin; continue }
      if {![string match ${name}_* $owner]} { fail tie "$tie_name loads $owner/$pin, outside the group" }
    }
    if {$drivers ne [list ${name}_tie/LO]} {
      fail tie "$tie_name driven by {$drivers}, not ${name}_tie/LO alone"
    }
    if {[dict exists $clock_nets $tie_name]} { fail tree "$tie_name lies in the network of [dict get $clock_nets $tie_name]" }
  }

  dict for {role inst} $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      set where "[$inst getName]/$pin"
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          fail tie "$where is open"
        } elseif {$role eq "dff" && $pin eq "CLK"} {
          # Behind the root mux, where scan_clk joins, so that the flop shifts like the others
          dict set flop_clock_nets $net_name 1
          if {![dict exists $spare_clock_nets $net_name]} {
            fail clock "$where is on $net_name, outside $spare_clock's network"
          } elseif {![dict exists $shift_clock_nets $net_name]} {
            fail clock "$where is on $net_name, ahead of $spare_clock's root mux"
          }
        } elseif {$net_name ne $tie_name} {
          fail tie "$where is on $net_name, not $tie_name"
        }
      } elseif {[$iterm isOutputSignal]} {
        if {$role eq "tie" && $pin eq "LO"} {
          if {$net_name ne $tie_name} { fail tie "$where drives {$net_name}, not $tie_name" }
          continue
        }
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          set loads [lmap other [$net getITerms] {
            if {$other eq $iterm} continue
            string cat [[$other getInst] getName] / [[$other getMTerm] getName]
          }]
          fail output "$where drives $net_name: [lrange [concat $loads [lmap b [$net getBTerms] { $b getName }]] 0 3]"
        }
      } else {
        continue
      }
      if {$net eq "NULL"} continue
      if {[dict exists $chain_nets $net_name]} { fail chain "$where is on scan chain net $net_name" }
      if {[dict exists $clock_nets $net_name] && !($role eq "dff" && $pin eq "CLK")} {
        fail tree "$where is on $net_name of [dict get $clock_nets $net_name]'s network"
      }
    }
  }
}
puts "check-spares: spare flop clock pins on [dict size $flop_clock_nets] nets: [lrange [dict keys $flop_clock_nets] 0 4]"

# ---------------------------------------------------------------------------------------------
# Centre band, as the flow finds it: the tallest full-width strip of the core that no
# blockage, hard (macros and halos) or soft (channels, gaps and their mouths), crosses

# The flow's own definition (flow/spares.tcl, proc spare_band), so that the check and the
# placement agree on what the band is; sourcing the file defines its procs and settings only.
source [file join [file dirname [info script]] .. flow spares.tcl]
lassign [lmap value [spare_band $block] { expr {$value / $dbu} }] band_x0 band_y0 band_x1 band_y1
puts [format "check-spares: centre band %.2f %.2f %.2f %.2f um (%d blockages)" $band_x0 $band_y0 $band_x1 $band_y1 \
  [llength [$block getBlockages]]]
if {$band_y1 <= $band_y0} {
  fail band "no strip of the core is free of blockages"
}

# ---------------------------------------------------------------------------------------------
# Reach: for each spare master, the largest distance from a logic cell's centre to the nearest
# spare of that master's centre. Logic cells are every placed cell with a signal pin, other than
# macros, taps, fill, decaps, antenna diodes and the spares themselves.
# The nearest spare is searched among candidates per 40 um bin of the core: a spare whose
# nearest point of the bin is farther than some other spare's farthest point is never nearest.

set spare_centres [dict create]
foreach inst $spare_insts {
  if {![$inst isPlaced]} continue
  dict lappend spare_centres [[$inst getMaster] getName] [centre $inst]
}

set logic(band) {}
set logic(outside) {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} { set signal 1; break }
  }
  if {!$signal} continue
  if {![$inst isPlaced]} { incr unplaced; continue }
  lassign [centre $inst] x y
  set side [expr {$y >= $band_y0 && $y <= $band_y1 && $x >= $band_x0 && $x <= $band_x1 ? "band" : "outside"}]
  lappend logic($side) $x $y [$inst getName]
}
if {$unplaced} { fail reach "$unplaced logic cells are not placed, so their reach is not judged" }
if {![llength $logic(band)]} { fail reach "no placed logic cell in the band" }

set bin 40.0
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
proc candidates {master bx by} {
  global bin core_x0 core_y0 spare_centres candidate_cache
  set key "$master $bx $by"
  if {[info exists candidate_cache($key)]} { return $candidate_cache($key) }
  set x0 [expr {$core_x0 + $bx * $bin}]
  set y0 [expr {$core_y0 + $by * $bin}]
  set x1 [expr {$x0 + $bin}]
  set y1 [expr {$y0 + $bin}]
  set near {}
  set limit Inf
  foreach point [dict get $spare_centres $master] {
    lassign $point px py
    set dx [expr {$px < $x0 ? $x0 - $px : ($px > $x1 ? $px - $x1 : 0.0)}]
    set dy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0.0)}]
    set far [expr {hypot(max(abs($px - $x0), abs($px - $x1)), max(abs($py - $y0), abs($py - $y1)))}]
    lappend near [list [expr {hypot($dx, $dy)}] $px $py]
    if {$far < $limit} { set limit $far }
  }
  set result {}
  foreach entry $near {
    if {[lindex $entry 0] <= $limit} { lappend result [lindex $entry 1] [lindex $entry 2] }
  }
  set candidate_cache($key) $result
  return $result
}

# Largest nearest-spare distance over a list of cells: {distance cell count-over-bound}
proc reach {master cells} {
  global bin core_x0 core_y0 reach_bound
  set worst 0.0
  set worst_cell -
  set over 0
  foreach {x y name} $cells {
    set nearest Inf
    foreach {px py} [candidates $master [expr {int(floor(($x - $core_x0) / $bin))}] [expr {int(floor(($y - $core_y0) / $bin))}]] {
      set distance [expr {hypot($x - $px, $y - $py)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
    if {$nearest > $reach_bound} { incr over }
  }
  return [list $worst $worst_cell $over]
}

set reach_worst 0.0
if {[llength $logic(band)]} {
  puts [format "check-spares: reach from %d logic cells in the band (bound %.0f um) and %d outside it (no bound)" \
    [expr {[llength $logic(band)] / 3}] $reach_bound [expr {[llength $logic(outside)] / 3}]]
  puts [format "check-spares:   %-28s %6s %9s  %-40s %10s  %s" master spares "band um" "band cell" "outside um" "outside cell"]
  foreach master [lsort -unique [dict values $group_roles]] {
    if {![dict exists $spare_centres $master]} {
      fail reach "no placed $master spare"
      continue
    }
    lassign [reach $master $logic(band)] worst cell over
    lassign [reach $master $logic(outside)] outside outside_cell
    puts [format "check-spares:   %-28s %6d %9.1f  %-40s %10.1f  %s" $master [llength [dict get $spare_centres $master]] \
      $worst $cell $outside $outside_cell]
    if {$over} {
      fail reach [format "%s: %d band cells over %.0f um, worst %.1f um at %s" $master $over $reach_bound $worst $cell]
    }
    set reach_worst [expr {max($reach_worst, $worst)}]
  }
}
lappend summary [format "worst band reach %.1f um (bound %.0f)" $reach_worst $reach_bound]
lappend summary "flop clocks behind $spare_clock's root mux"
lappend summary "ties, open outputs, FIRM and dont_touch as specified"

finish
