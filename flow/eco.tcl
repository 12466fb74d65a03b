# ECO round against sign-off's parasitics: 6_final.odb to 7_eco_prepare.odb (repairs, legal
# placement, global route of the changed nets); flow/eco_route.tcl routes it.
set here [file dirname [info script]]
read_db $::env(FLOW_DIR)/6_final.odb
source $here/setup.tcl
source $here/settings.tcl
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# parasitics
# Sign-off's own extraction of the routed layout, one SPEF per corner. A flat
# layout keeps slashes in its names, so the SPEF may use another divider.
set spef_dir $::env(ECO_SPEF_DIR)
foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    set spef $spef_dir/$name.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
}
set ::clock_tree_built 1
source [expr {[info exists ::env(DESIGN_SDC)] ? $::env(DESIGN_SDC) : "constraints/duffel_mpr.sdc"}]
source $here/../constraints/flow_lockups.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# before
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_electrical.rpt

# Each net as the sorted list of its pins, to find the nets that the round changes.
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

proc placements {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $found
}

# Driver and load helpers of the electrical rounds below.
# stronger_cell: the next larger size of a cell's family that repair may use, or "".
proc stronger_cell {master} {
    if {![regexp {^(.*_)(\d+)$} $master - family size]} { return "" }
    set best ""
    foreach lib_cell [get_lib_cells */${family}*] {
        set name [get_name $lib_cell]
        if {![regexp "^${family}(\\d+)\$" $name - other]} continue
        if {$other <= $size || [get_property $lib_cell dont_use]} continue
        if {$best eq "" || $other < $best_size} { set best $name; set best_size $other }
    }
    return $best
}
# A net whose driver is already the strongest of its family is slow by its wire, not by
# its driver: in the release build the ECO's clkbuf_16 wire15031 drove 286 fF of wire to
# SRAM input buffers 480 um and 580 um away, 0.37 ns at its pin and 0.88 ns at the far
# ones in sign-off's extraction. The loads over the bound are grouped by place (split_reach
# apart at most), and each group gets a buffer halfway between the driver and the group's
# centre, which leaves each leg about half the wire and a quarter of its RC.
set split_reach 150.0
set split_cell sky130_fd_sc_hd__buf_8
proc split_far_loads {driver pins round} {
    global split_reach split_cell
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set groups {}
    foreach pin [lsort -unique $pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set placed 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
            lassign [lindex $groups $g] x0 y0 members
            if {abs($x - $x0) + abs($y - $y0) <= $split_reach} {
                lset groups $g [list $x0 $y0 [concat $members [list [list $pin $x $y]]]]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend groups [list $x $y [list [list $pin $x $y]]] }
    }
    set count 0
    foreach group $groups {
        set members [lindex $group 2]
        set sx 0.0; set sy 0.0; set load_pins {}
        foreach member $members {
            lassign $member pin x y
            set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
            lappend load_pins $pin
        }
        set cx [expr {$sx / [llength $members]}]
        set cy [expr {$sy / [llength $members]}]
        set name eco_split_${round}_[incr count]_[$driver getName]
        regsub -all {[^A-Za-z0-9_]} $name _ name
        insert_buffer -buffer_cell $split_cell -load_pins $load_pins \
            -location [list [expr {($driver_x + $cx) / 2}] [expr {($driver_y + $cy) / 2}]] \
            -buffer_name $name -net_name ${name}_net
        puts [format "eco: %s for %d loads at %.0f %.0f um, driver at %.0f %.0f um" $name [llength $load_pins] $cx $cy $driver_x $driver_y]
    }
    return $count
}

set pins_before [net_pins]
set places_before [placements]

# open the layout
# Fill comes out so that new cells find room.
remove_fillers
global_route -start_incremental

# slew and capacitance
# The margin is the global-route stage's: without it, 46 diode pins and 23
# SRAM input-buffer pins were left between 0.75 and 0.88 ns at ss on sign-off's
# extraction after the round (sign-off run 4).
set repair_margin 20
# The sign-off limit on every pin at ss, from the SDC.
set slew_bound 0.75
repair_design -slew_margin $repair_margin -cap_margin $repair_margin

# long nets left by the repair
# repair_design judges each net on sign-off's extraction but sizes its fix on a wire
# load model (EST-0027: no estimated parasitics), which gives a long wire no load: on
# the extraction of sign-off run 9's 6_final it left 70 pins over its own bound of
# 0.6 ns, among them 13 SRAM input-buffer nets of engine/epoch_memory and
# engine/state_memory, each driven from 465 to 607 um away. One of them,
# engine/epoch_memory/net13276 (0.712 ns), was rerouted as a neighbour net and reached
# 0.766 ns at sram_in_buffer_18/A, over the 0.75 ns limit. So every signal net that
# the repair left untouched and that still has a load over the repair bound on the
# extraction is mended once: loads further than split_reach from the driver get a
# buffer halfway (split_far_loads), a net with only near loads a stronger driver.
# Clock nets stay as the tree built them (see the third round).
set repair_bound [expr {$slew_bound * (1 - $repair_margin / 100.0)}]
set_max_transition $repair_bound [current_design]
report_check_types -max_slew -violators > $reports/eco_extracted_left.rpt
set_max_transition $slew_bound [current_design]
set pins_repaired [net_pins]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set far_loads {}
set near_drivers {}
foreach line [split [exec cat $reports/eco_extracted_left.rpt] \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq "" || ![$pin is_load]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_repaired $name]} continue
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] isBlock]} continue
    lassign [[$net getFirstOutput] getAvgXY] - dx dy
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - lx ly
    if {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu) > $split_reach} {
        dict lappend far_loads [$driver getName] $pin
    } else {
        dict set near_drivers [$driver getName] 1
    }
}
set split_buffers 0
dict for {name pins} $far_loads {
    incr split_buffers [split_far_loads [$block findInst $name] $pins 0]
}
set stronger 0
foreach name [dict keys $near_drivers] {
    if {[dict exists $far_loads $name]} continue
    set inst [$block findInst $name]
    set next [stronger_cell [[$inst getMaster] getName]]
    if {$next eq ""} { puts "eco: driver $name is a [[$inst getMaster] getName], the strongest of its family, left"; continue }
    puts "eco: driver $name from [[$inst getMaster] getName] to $next"
    $inst swapMaster [[ord::get_db] findMaster $next]
    incr stronger
}
puts "eco: [dict size $far_loads] nets over $repair_bound ns on the extraction after the repair split by $split_buffers buffers, $stronger near-load drivers stronger"

# clock-pin slew
# Sign-off holds register clock pins to 150 ps of slew at tt. The tree sized
# its leaves to 0.26 ns at ss on the placement estimate, and after routing one
# leaf's registers read 155.8 ps at tt (4 of 14,403 pins, sign-off run 3). At
# ss the clock pins' slew is about 1.6 times that at tt (run 2: 243 and 148
# ps), so a cell of the tree whose register clock pins see more than
# clock_slew_limit at ss on sign-off's parasitics takes the next size of its
# kind, ahead of hold repair.
set clock_slew_limit 0.235
set next_size {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
    sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
    sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
}
# The tree takes delay buffers for leaves that drive few registers; on sign-off run 14 one such
# leaf (clk_smp_leaf_148, clkdlybuf4s15_1) had no next size here and its five registers read
# 159.98 ps at tt. Each delay buffer's next size keeps its delay kind.
set slow_drivers {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] <= $clock_slew_limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    dict set slow_drivers [[[$net getFirstOutput] getInst] getName] 1
}
foreach name [dict keys $slow_drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![dict exists $next_size $master]} { puts "eco: clock driver $name is a $master, left"; continue }
    $inst swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
    puts "eco: clock driver $name from $master to [dict get $next_size $master]"
}

# lockup taps
# The tree sizes each lockup latch's leaf buffer or gate copy on the placement estimate, ahead
# of the domain-balance delay cells, which rise and fall at different speeds. On sign-off's
# extraction of the release 1.2 build's 6_final, scan_lockup_0_1 (clk_host) opened 0.31 ns
# before the clk_host registers' mean at ss and set scan_clk's skew at 0.672 ns over 0.6. So
# each lockup driver takes once more the size of its kind whose falling GATE_N arrival lies
# nearest the mean rising arrival of its domain's registers at the slow corner, now on
# sign-off's parasitics. The sizes are those the tree chooses from.
set lockup_kinds {
    buffer {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}
    gate {sdlclkp_1 sdlclkp_2 sdlclkp_4}
}
# Latency in ns at the slow corner of a clock pin on the edge that it acts on: a pin named
# *_N on the falling source edge, counted from that edge, as the clock report counts it.
# The caller brings the timing up to date first (sta::worst_slack_cmd): the path iterator
# alone does not, and doing it at every pin costs the same as a full update.
proc eco_latency {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    if {[string match *_N [get_property $pin lib_pin_name]]} {
        lassign [list fall v [expr {[lindex [[get_clocks $clock] waveform] 1] * 1e9}]] edge mark start
    } else {
        lassign [list rise {\^} 0.0] edge mark start
    }
    set found ""
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ slow \\S+ $clock $mark \\(clock" [$path tag]]} { set found [expr {[$path arrival] * 1e9 - $start}] }
    }
    $paths finish
    return $found
}
sta::worst_slack_cmd max
set lockup_targets {}
foreach clock {clk_smp clk_ref clk_host} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[string match *_N [get_property $pin lib_pin_name]]} continue
        set latency [eco_latency $pin $clock]
        if {$latency ne ""} { lappend arrivals $latency }
    }
    if {![llength $arrivals]} { error "eco: $clock reaches no register" }
    dict set lockup_targets $clock [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}
set lockup_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    # Lockup drivers are the tree's clk_*_lockup_N leaf buffers and *_lockupN gate copies;
    # the latches themselves (scan_lockup_*) are their loads.
    if {![string match *_lockup* $name] || [string match *__dlxtn_* [[$inst getMaster] getName]]} continue
    set master [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
    set kind [expr {[string match sdlclkp* $master] ? "gate" : "buffer"}]
    if {$master ni [dict get $lockup_kinds $kind]} { error "eco: lockup driver $name is a $master" }
    set clock [expr {[regexp {^(clk_host|clk_ref|clk_smp)_lockup} $name - domain] ? $domain : "clk_smp"}]
    set output [expr {$kind eq "gate" ? "GCLK" : "X"}]
    set latches [lmap iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {![string match *__dlxtn_* [[[$iterm getInst] getMaster] getName]]} continue
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    if {[llength $latches] != 1} { error "eco: lockup driver $name drives [llength $latches] lockup latches" }
    set latch [lindex $latches 0]
    set target [dict get $lockup_targets $clock]
    # A size whose GATE_N slew at ss exceeds clock_slew_limit is not taken: on sign-off run 13
    # this sizing took a clkbuf_2 for a lockup 481 um from its buffer, and GATE_N read 557.51 ps
    # at tt against sign-off's 150. With no size inside the limit the sharpest is taken.
    set best {}
    set sharpest {}
    foreach option [dict get $lockup_kinds $kind] {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$option]
        sta::worst_slack_cmd max
        set latency [eco_latency $latch $clock]
        if {$latency eq ""} { error "eco: [get_full_name $latch] has no $clock arrival" }
        set slew [get_property $latch slew_max]
        if {$option eq $master} { set before $latency }
        if {$sharpest eq "" || $slew < [lindex $sharpest 2]} { set sharpest [list $option $latency $slew] }
        if {$slew > $clock_slew_limit} continue
        if {$best eq "" || abs($latency - $target) < abs([lindex $best 1] - $target)} { set best [list $option $latency $slew] }
    }
    if {$best eq ""} {
        set best $sharpest
        puts [format "eco: WARNING lockup %s has no size within %.3f ns of slew at ss; %s at %.3f ns" [get_full_name $latch] $clock_slew_limit {*}[lrange $sharpest 0 0] [lindex $sharpest 2]]
    }
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $best 0]]
    puts [format "eco: lockup %s (%s) %s %.3f ns -> %s %.3f ns, %s register mean %.3f ns at ss" [get_full_name $latch] $name \
              $master $before [lindex $best 0] [lindex $best 1] $clock $target]
    incr lockup_count
}
puts "eco: $lockup_count lockup drivers sized on the extraction"

# port buffers that buffer_ports leaves out (scan_clk)
source $here/port_buffers.tcl
buffer_skipped_ports sky130_fd_sc_hd__clkbuf_4 {scan_clk}

# setup and hold
# The SRAM inputs keep their extra 0.1 ns of hold margin as in the tree step.
set hold_margin 0.05
set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend sram_clock_pins $pin }
}
repair_timing -setup -repair_tns 100 -verbose
set_clock_uncertainty -setup 1.0 $sram_clock_pins
set_clock_uncertainty -hold 0.15 $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin -verbose

# last hold endpoints
# repair_timing can leave a few hold endpoints. Each gets a delay cell ahead
# of its pin, at most hold_rounds times.
set hold_rounds 3
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
for {set round 1} {$round <= $hold_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends]} break
    set index 0
    foreach end $ends {
        set pin [$end pin]
        set net [get_nets -of_objects $pin]
        insert_buffer -net [get_name $net] -load_pins [list $pin] -buffer_cell $delay_cell \
            -buffer_name eco_hold_${round}_$index -net_name eco_hold_${round}_${index}_net
        incr index
    }
    puts "eco: round $round padded $index hold endpoints"
}
unset_clock_uncertainty -setup -hold $sram_clock_pins

# legalise and open
# After the edits of a round: new and resized cells are legalised, and every
# net whose pins changed, whose cells moved, or that passes a moved cell loses
# its wires for the incremental global route. Returns the names of those nets.
set settle_free {}
proc settle {pins_before places_before} {
    set block [ord::get_db_block]
    # legalise
    # Cells that kept their master are locked, so that only new and resized cells move.
    # Tie cells stay free: the padding that keeps them off their neighbours is
    # checked on every cell, and two tie cells from global-route repair broke it
    # (DPL-0011) while locked.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places_before $name]} continue
        if {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
        if {[dict exists $::settle_free $name]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # reroute
    # Nets whose pins changed or whose cells moved lose their wires and are routed
    # again; the rest keep theirs.
    set pins_after [net_pins]
    set places_after [placements]
    set changed {}
    dict for {net pins} $pins_after {
        if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} { dict set changed $net 1 }
    }
    dict for {inst place} $places_after {
        if {[dict exists $places_before $inst] && [dict get $places_before $inst] eq $place} continue
        foreach iterm [[$block findInst $inst] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
        }
    }

    # Neighbours are rerouted too. A rerouted net needs an access point at every
    # pin, and wires of untouched nets beside a pin can cover them all: the router
    # then stops on that pin (DRT-1231, twice on input_stage/previous[5] RESET_B,
    # a pin of the repaired reset net whose cell did not move). Every net of a
    # cell within neighbour_reach of a new or moved cell, or of a cell on a
    # rerouted net, in its row or the rows above and below, loses its wires too.
    set neighbour_reach [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set row_height 2720
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] $inst]
    }
    set moved {}
    dict for {inst place} $places_after {
        if {[dict exists $places_before $inst] && [dict get $places_before $inst] eq $place} continue
        dict set moved $inst 1
    }
    foreach net [dict keys $changed] {
        foreach iterm [[$block findNet $net] getITerms] { dict set moved [[$iterm getInst] getName] 1 }
    }
    set moved [lmap inst [dict keys $moved] { $block findInst $inst }]
    set neighbours 0
    foreach inst $moved {
        set box [$inst getBBox]
        set row [expr {[$box yMin] / $row_height}]
        set x0 [expr {[$box xMin] - $neighbour_reach}]
        set x1 [expr {[$box xMax] + $neighbour_reach}]
        foreach r [list [expr {$row - 1}] $row [expr {$row + 1}]] {
            if {![dict exists $rows $r]} continue
            foreach item [dict get $rows $r] {
                lassign $item left right other
                if {$right < $x0 || $left > $x1} continue
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial]} continue
                    if {![dict exists $changed [$net getName]]} { dict set changed [$net getName] 1; incr neighbours }
                }
            }
        }
    }
    puts "eco: [llength $moved] new, moved or rerouted cells, $neighbours neighbour nets"
    foreach net [dict keys $changed] {
        set wire [[$block findNet $net] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $changed] nets rerouted"
    return [dict keys $changed]
}

set rerouted [settle $pins_before $places_before]
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# second electrical round
# Nets that the first round created had no extracted parasitics (EST-0027), so
# the repair sized their drivers for no wire: in sign-off run 4 the ECO buffer
# wire14847 drove 322 fF and its loads saw up to 5.985 ns of slew at ss. The
# global route gives every net an estimate, which shows those nets (on the
# closure layout: wire14855 and its loads at 4.68 ns). The repair runs again
# with the same margin on the placement estimate: on the global-route estimate
# of an incremental route it stopped with RSZ-0074 (a net whose route reached
# one of its two pins).
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $reports/eco_round1_electrical.rpt
puts "eco: [llength [regexp -all -inline VIOLATED [exec cat $reports/eco_round1_electrical.rpt]]] pins over slew or capacitance limits on the global-route estimate after the first round"
set pins_before [net_pins]
set places_before [placements]
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set rerouted [lsort -unique [concat $rerouted [settle $pins_before $places_before]]]
global_route -end_incremental -congestion_report_file $reports/congestion_eco_round2.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $reports/eco_round2_electrical.rpt
puts "eco: [llength [regexp -all -inline VIOLATED [exec cat $reports/eco_round2_electrical.rpt]]] pins over slew or capacitance limits on the global-route estimate after the second round"

# third electrical round: stronger drivers
# The placement estimate reads some nets short: after the second round, ten
# pins of diode and SRAM input-buffer nets stood at up to 0.81 ns on the
# global-route estimate, and at 1.065 ns in sign-off's extraction of the routed
# result (sign-off run 5A, closure layout): the global-route estimate of that
# net was 24 % short as well. So the driver of each net with a pin over the
# slew bound less the estimate margin on the global-route estimate takes the next
# stronger cell of its family, up to driver_rounds times, re-estimated each time.
# The estimate margin covers that gap: 0.75 ns / (1.065 / 0.81) = 0.57 ns on run 5A. On
# sign-off run 14, net15560 (920 um of wire) read 0.53 ns on the estimate with a buf_12 and
# 0.773 ns in sign-off's extraction with a buf_16, so the bound is 0.75 x (1 - 35 %) =
# 0.4875 ns.
# A net still over the bound in the last round is slow by its wire, not by its driver: its
# driver keeps its size and its loads over the bound get the halfway split. On run 14,
# net15560's driver wire15563 went from buf_6 to buf_16 in the three rounds, and no check
# followed the third.
set driver_rounds 3
set estimate_margin 35
# Drivers of the non-clock nets that a violator report lists, each with its load pins in
# the report: clock nets are the tree's, judged on extraction and not on this estimate (in
# run 9 the estimate put clk_smp's mux2i_4 root net over the bound, 0.566 ns on the
# extraction of 6_final, and the buffer that the split put behind the root delayed
# clk_smp's tree alone, which took scan_clk's skew from 0.567 to 0.627 ns).
proc over_bound_drivers {file} {
    set drivers {}
    foreach line [split [exec cat $file] \n] {
        if {![string match *VIOLATED* $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} continue
        set driver [[$net getFirstOutput] getInst]
        if {[[$driver getMaster] isBlock]} continue
        if {[$pin is_load]} { dict lappend drivers [$driver getName] $pin } else { dict lappend drivers [$driver getName] }
    }
    return $drivers
}
set pins_before [net_pins]
set places_before [placements]
global_route -start_incremental
set swapped 0
set to_split {}
set_max_transition [expr {$slew_bound * (1 - $estimate_margin / 100.0)}] [current_design]
for {set round 1} {$round <= $driver_rounds} {incr round} {
    report_check_types -max_slew -max_capacitance -violators > $reports/eco_round3_$round.rpt
    set drivers [over_bound_drivers $reports/eco_round3_$round.rpt]
    set changed 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set next [stronger_cell $master]
        set pins [dict get $drivers $name]
        if {$next eq ""} {
            puts "eco: driver $name is a $master, the strongest of its family"
            dict set to_split $name $pins
            continue
        }
        if {$round == $driver_rounds && [llength $pins]} {
            puts "eco: driver $name, a $master, still over the bound in round $round"
            dict set to_split $name $pins
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $next]
        puts "eco: driver $name from $master to $next"
        incr changed
    }
    puts [format "eco: driver round %d, %d drivers of nets over %.3f ns, %d stronger" $round [dict size $drivers] [expr {$slew_bound * (1 - $estimate_margin / 100.0)}] $changed]
    incr swapped $changed
    if {!$changed} break
    estimate_parasitics -global_routing
}
# insert_buffer stops with EST-0104 on the global-route estimate, so the split runs on the
# placement estimate, with the loads found over the bound in the last report that lists them.
if {[dict size $to_split]} {
    estimate_parasitics -placement
    dict for {name pins} $to_split {
        set buffers [split_far_loads [$block findInst $name] $pins 3]
        puts "eco: $buffers buffers halfway from $name to its loads over the bound"
        incr swapped $buffers
    }
}
set_max_transition $slew_bound [current_design]
if {$swapped} {
    set rerouted [lsort -unique [concat $rerouted [settle $pins_before $places_before]]]
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_round3.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $reports/eco_after_electrical.rpt
puts "eco: [llength [regexp -all -inline VIOLATED [exec cat $reports/eco_after_electrical.rpt]]] pins over slew or capacitance limits on the global-route estimate after the round"

# NPC abutment
# The kit's deck holds NPC shapes 0.27 um apart, notches included (npc.2), and some cells
# abut badly: in the release build o21ai_0 beside and2_0 left a 0.16 um notch
# (lanes[2].lane_unit/_26069_ and _26072_, sign-off's drc). Every abutting pair of the
# rows is laid out from the kit's GDS and checked (flow/npc_pairs.py); the right cell of
# each bad pair gets one site of padding on its left and is legalised again, its nets
# rerouted. At most npc_rounds times, since a moved cell can meet a new neighbour.
set npc_rounds 3
set kit_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
proc abutting_pairs {file} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set pairs {}
    set channel [open $file w]
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set i 1} {$i < [llength $cells]} {incr i} {
            lassign [lindex $cells [expr {$i - 1}]] - left_end left
            lassign [lindex $cells $i] right_start - right
            if {$left_end != $right_start} continue
            set kind [list [[$left getMaster] getName] [$left getOrient] [[$right getMaster] getName] [$right getOrient]]
            puts $channel [join $kind " "]
            lappend pairs [list $kind $left $right]
        }
    }
    close $channel
    return $pairs
}
for {set round 1} {1} {incr round} {
    set pairs [abutting_pairs $reports/eco_npc_pairs.txt]
    puts "eco: [exec $python $here/npc_pairs.py $kit_gds $reports/eco_npc_pairs.txt $reports/eco_npc_bad.txt]"
    set bad {}
    foreach line [split [string trim [exec cat $reports/eco_npc_bad.txt]] \n] {
        if {$line ne ""} { dict set bad [split $line " "] 1 }
    }
    set moved {}
    foreach pair $pairs {
        lassign $pair kind left right
        if {![dict exists $bad $kind]} continue
        lappend moved [$right getName]
        puts "eco: npc.2 between [$left getName] and [$right getName] ([lindex $kind 0] [lindex $kind 2])"
    }
    puts "eco: npc round $round, [llength $moved] cells to move"
    if {![llength $moved]} break
    if {$round > $npc_rounds} { error "eco: npc.2 pairs left after $npc_rounds rounds" }
    set pins_before [net_pins]
    set places_before [placements]
    global_route -start_incremental
    # The legaliser keeps a legal cell where it is, padding or not: the cell is first
    # pushed one site to the right, then legalised with the padding.
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach name $moved {
        dict set settle_free $name 1
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $site_width}] $y
    }
    set_placement_padding -left 1 -instances [get_cells $moved]
    set rerouted [lsort -unique [concat $rerouted [settle $pins_before $places_before]]]
    global_route -end_incremental -congestion_report_file $reports/congestion_eco_npc_$round.rpt
}

# after
# The numbers below rest on the global-route estimate of every net; the next
# sign-off run gives the true figures. Detailed routing is the next stage
# (flow/eco_route.tcl), which starts from this database and from the count of
# rerouted nets.
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
set count [open $flow_dir/7_eco_changed.txt w]
puts $count [llength $rerouted]
close $count
write_db $flow_dir/7_eco_prepare.odb
