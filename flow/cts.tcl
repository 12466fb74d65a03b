# Clock trees, post-tree timing and hold repair: 3_place.odb to 4_cts.odb.
set here [file dirname [info script]]
read_db $::env(FLOW_DIR)/3_place.odb
source $here/setup.tcl
source $here/settings.tcl
set sdc [expr {[info exists ::env(DESIGN_SDC)] ? $::env(DESIGN_SDC) : "constraints/duffel_mpr.sdc"}]
source $sdc
set block [ord::get_db_block]

# legalisation padding
# conb_1 abutting some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# root muxes beside their pins
# Placement leaves each domain's root mux where its fanout pulls it. It goes
# beside its clock pin instead, with any port buffer ahead of it, so that
# scan_clk reaches the three muxes together and each tree starts at the pins.
# They stay locked through the tree builder, which would move them back to
# their sinks' centre.
set core [$block getCoreArea]
set roots {}
foreach clock [all_clocks] {
    set port [$block findBTerm [get_name $clock]]
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [$port getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        set master [$inst getMaster]
        set left [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set bottom [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $left $bottom
        lappend roots [get_name $clock] $inst
        puts "root: [$inst getName] beside pin [get_name $clock]"
        set liberty [sta::find_liberty_cell [$master getName]]
        if {$liberty eq "NULL" || ![$liberty is_buffer]} break
        set net [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getNet }] 0]
    }
}

# leaf clock gates
# Each lane and engine gate is cloned so that one copy drives about leaf_size
# registers that lie together; the clones share CLK, GATE and SCE, so they are
# logically one gate. The tree then reaches the gates at leaf level.
set leaf_size 30

proc sink_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut a list of {iterm x y} into count groups of equal size, halving along the longer side each time.
proc split_by_location {sinks count} {
    if {$count <= 1} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set first [expr {$count / 2}]
    set cut [expr {round([llength $sinks] * double($first) / $count)}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                [split_by_location [lrange $sorted $cut end] [expr {$count - $first}]]]
}

set gates [lmap inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    set inst
}]
foreach gate $gates {
    set name [$gate getName]
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        concat [list $iterm] [sink_location $iterm]
    }]
    set count [expr {int(ceil([llength $sinks] / double($leaf_size)))}]
    set groups [split_by_location $sinks $count]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set copy $gate
            set net $gated_net
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] ${name}_leaf$index]
            set net [odb::dbNet_create $block ${name}_leaf${index}_gclk]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        set xs [lmap sink $group { lindex $sink 1 }]
        set ys [lmap sink $group { lindex $sink 2 }]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }
    puts "leaf gates: $name drives [llength $sinks] sinks through $count copies"
}
detailed_placement
foreach {clock inst} $roots { $inst setPlacementStatus LOCKED }

# macro clock pins
# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well before their registers. Their clock pins are taken off the tree here
# and joined to the nearest register leaf after it.
set macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lappend macro_clock_pins [list $iterm [$iterm getNet] $pin]
    $iterm disconnect
}

# clock nets
proc is_buffer {inst} {
    set liberty [sta::find_liberty_cell [[$inst getMaster] getName]]
    return [expr {$liberty ne "NULL" && [$liberty is_buffer]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

# The net after the domain's root mux, or the port's net where there is none.
proc mux_output_net {clock} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $loads] != 1} { return $net }
        set next [output_net [[lindex $loads 0] getInst]]
        if {![is_buffer [[lindex $loads 0] getInst]]} { return $next }
        set net $next
    }
}

# The first net from the port with more than one load: the tree's root.
proc tree_net {clock} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $loads] != 1} { return $net }
        set net [output_net [[lindex $loads 0] getInst]]
    }
}

# trunks
# A root mux at the pin cannot drive the wire to its registers' centre, so a
# trunk of clkbuf_16, one every trunk_step, carries the clock there and the
# tree builder starts from its end. Each stage costs about 0.4 ns at ss, so
# the step is as long as one clkbuf_16 drives with a sharp edge. The trunk is
# locked through the tree builder, which would move it to the sinks' centre.
set trunk_step 1500
set trunks {}
foreach {name root} $roots {
    set net [output_net $root]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set xs [lmap iterm $loads { lindex [sink_location $iterm] 0 }]
    set ys [lmap iterm $loads { lindex [sink_location $iterm] 1 }]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$root getLocation] root_x root_y
    set distance [expr {abs($centre_x - $root_x) + abs($centre_y - $root_y)}]
    set count [expr {max(1, int(ceil($distance / ($trunk_step * 1000.0))))}]
    for {set k 0} {$k < $count} {incr k} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${name}_trunk$k]
        set next [odb::dbNet_create $block ${name}_trunk$k]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $next
        $buffer setLocation [expr {round($root_x + ($centre_x - $root_x) * $k / double($count))}] \
            [expr {round($root_y + ($centre_y - $root_y) * $k / double($count))}]
        $buffer setPlacementStatus PLACED
        lappend trunks $buffer
        set net $next
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    puts "trunk: $name has $count buffers over [expr {$distance / 1000}] um"
}
detailed_placement
foreach inst $trunks { $inst setPlacementStatus LOCKED }

# clock trees
# Only the nets at the trunks' ends get a tree. scan_clk reaches the root
# muxes beside its pin directly, and each gate copy drives its own leaf of
# about leaf_size registers. No dummy loads: the builder finds no master for
# them when the Liberty is read after the database (CTS-0118).
set root_insts [dict values $roots]
set clock_nets {}
foreach clock [all_clocks] {
    set net [tree_net [get_name $clock]]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; $iterm getInst }]
    if {[llength [lmap inst $loads { if {$inst in $root_insts} continue; set inst }]]} {
        lappend clock_nets [$net getName]
    }
}
# The builder puts the gate copies on a tree of their own, as it does macros.
# A buffer every 500 um of branch, leaf clusters up to 100 um across and gate
# clusters of four within 150 um gave the shortest trees of the settings
# tried on the placed design (mean 4.45 ns, latest 4.78 ns at ss).
set buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis \
    -buf_list $buffers \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -clk_nets [lsort -unique $clock_nets] \
    -distance_between_buffers 500 \
    -sink_clustering_enable \
    -sink_clustering_max_diameter 100 \
    -macro_clustering_size 4 \
    -macro_clustering_max_diameter 150 \
    -dont_use_dummy_load \
    -repair_clock_nets
foreach inst [concat $root_insts $trunks] { $inst setPlacementStatus PLACED }
set_propagated_clock [all_clocks]

# macro pins onto the register tree
# Leaf nets are reached from the pin's old net through buffers only, so the
# pin stays on the ungated clock it had. Each leaf comes with its depth in
# buffers, and only the deepest leaves serve, so that no pin hangs high in
# the tree where the clock is early.
proc leaf_nets {net {depth 0}} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_buffer [$iterm getInst]]} {
            # A buffer that drives nothing ends the walk.
            set next [output_net [$iterm getInst]]
            if {$next eq "NULL"} continue
            set leaves [concat $leaves [leaf_nets $next [expr {$depth + 1}]]]
        } else {
            incr registers
        }
    }
    if {$registers} { lappend leaves [list $net $depth] }
    return $leaves
}

# A pin farther than macro_reach from the nearest leaf driver (clk0 faces the
# channel, behind the macro) gets a clkbuf_16 of its own beside that driver,
# fed from the leaf's parent net: it takes the leaf buffer's place in depth,
# and drives the long wire alone, so no shared net carries it.
set macro_reach 100
foreach entry $macro_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set leaves [leaf_nets $root]
    set deepest [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 1 }]]
    set best ""
    foreach leaf $leaves {
        lassign $leaf net depth
        if {$depth < $deepest} continue
        lassign [sink_location [$net getFirstOutput]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
            set best_location [list $x $y]
        }
    }
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set reach [format %.0f [expr {$best_distance / 1000.0}]]
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    if {$best_distance > $macro_reach * 1000 && $parent ne "NULL"} {
        set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]_clock
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $net
        $iterm connect $net
        $buffer setLocation {*}$best_location
        $buffer setPlacementStatus PLACED
        puts "macro clock: $pin_name on a buffer of its own beside [[[$best getFirstOutput] getInst] getName], $reach um away"
    } else {
        $iterm connect $best
        puts "macro clock: $pin_name on [$best getName], $reach um from its driver"
    }
}
estimate_parasitics -placement

# domain balance
# clk_ref and clk_host clock few registers, so their trees are much shorter
# than clk_smp's. Delay buffers ahead of each tree bring their mean latency at
# the slow corner to that of the clk_smp registers they meet: the capture
# registers of the epoch crossing for clk_ref, and every register for
# clk_host, since scan_clk runs every tree in shift.
set reference_clock clk_smp
set balanced_clocks {clk_ref clk_host}
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2
}
set balance_tolerance 0.05

# Late latency of the rising edge at each register and macro clock pin, in ns.
proc latencies {clock scene} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [all_registers -clock_pins] {
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $scene \\S+ $clock \\^ \\(clock" [$path tag]]} {
                dict set found [get_full_name $pin] [expr {[$path arrival] * 1e9}]
            }
        }
        $paths finish
    }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc crossing_capture_pins {from to} {
    set pins {}
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                     -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins [get_full_name [[$end target_clk_path] pin]]
    }
    return [lsort -unique $pins]
}

# Undo one insert_buffer: its loads go back to its input net.
proc remove_delay_cell {inst} {
    set input [[$inst findITerm A] getNet]
    set output [output_net $inst]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set reference [latencies $reference_clock slow]
foreach clock $balanced_clocks {
    if {[get_clocks -quiet $clock] eq ""} continue
    set target [mean [dict values $reference]]
    set capture [crossing_capture_pins $clock $reference_clock]
    if {[llength $capture]} {
        set target [mean [lmap pin $capture { dict get $reference $pin }]]
    }
    set net [mux_output_net $clock]
    set gap [expr {$target - [mean [dict values [latencies $clock slow]]]}]
    set step 0
    while {$gap > $balance_tolerance} {
        set last_gap $gap
        incr step
        set driver [$net getFirstOutput]
        lassign [sink_location $driver] x y
        set cell [insert_buffer -net [$net getName] -buffer_cell [lindex $delay_cells 0] \
                      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                      -buffer_name ${clock}_balance$step -net_name ${clock}_balance$step]
        set inst [sta::sta_to_db_inst $cell]
        estimate_parasitics -placement
        set gap [expr {$target - [mean [dict values [latencies $clock slow]]]}]
        if {$gap >= -$balance_tolerance} continue
        # The last cell overshoots: keep the delay cell that lands closest, or none.
        set best [list [expr {abs($gap)}] [lindex $delay_cells 0]]
        foreach master [lrange $delay_cells 1 end] {
            $inst swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set trial [expr {$target - [mean [dict values [latencies $clock slow]]]}]
            if {abs($trial) < [lindex $best 0]} { set best [list [expr {abs($trial)}] $master] }
        }
        if {$last_gap < [lindex $best 0]} {
            remove_delay_cell $inst
            incr step -1
        } else {
            $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        }
        estimate_parasitics -placement
        set gap [expr {$target - [mean [dict values [latencies $clock slow]]]}]
        break
    }
    puts "balance: $clock has $step delay cells, [format %.3f $gap] ns from $reference_clock at the slow corner"
}
detailed_placement

# constraints after the tree
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $sdc
estimate_parasitics -placement

# setup repair
repair_timing -setup -repair_tns 100 -verbose

# hold repair at both corners
# The SRAM views are typical only, so their input pins get 0.1 ns more hold
# margin through a pin uncertainty during repair: the SDC's 0.05 ns plus 0.1.
# A pin uncertainty also replaces the clock's setup value there, so the
# largest setup uncertainty of the clocks at the SRAMs (scan_clk's 1.0 ns) is
# kept, and padding spends no setup that the SDC holds back.
set hold_margin 0.05
set sram_clock_pins [lmap entry $macro_clock_pins { lindex $entry 2 }]
set_clock_uncertainty -setup 1.0 $sram_clock_pins
set_clock_uncertainty -hold 0.15 $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin -verbose
unset_clock_uncertainty -setup -hold $sram_clock_pins

# legalise
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# results
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $flow_dir/4_cts.odb
