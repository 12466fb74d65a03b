# Clock trees, post-tree timing and hold repair: 3_place.odb to 4_cts.odb.
set here [file dirname [info script]]
read_db $::env(FLOW_DIR)/3_place.odb
source $here/setup.tcl
source $here/settings.tcl
set sdc [expr {[info exists ::env(DESIGN_SDC)] ? $::env(DESIGN_SDC) : "constraints/duffel_mpr.sdc"}]
source $sdc
source $here/../constraints/flow_lockups.sdc
set block [ord::get_db_block]

# clock wire parasitics
# With the platform's met3 values the placement estimate of the release layout's clock
# wire exceeded sign-off's extraction at ss by 12 to 17 % on clk_smp's branch nets and by 3 to
# 74 % on the trunks (routed clock wire shares met3 with met4, 0.148 fF/um); leaf nets agreed
# within 2 %. The leaves then read 0.26 ns later than extracted, and clk_ref and clk_host,
# balanced on that estimate by cell-dominated delay cells, landed 0.3 and 0.2 ns after
# clk_smp. The tree is built, sized and balanced on a clock wire capacitance scaled to the
# extraction of the branch nets (0.87 of met3's).
set clock_wire_scale 0.87
set_wire_rc -clock -resistance 1.567e-4 -capacitance [expr {$clock_wire_scale * 2.14962e-4}]

# legalisation padding
# conb_1 abutting some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# root muxes beside their pins
# Placement leaves each domain's root mux where its fanout pulls it. It goes
# beside its clock pin instead, with any port buffer ahead of it, so that
# scan_clk reaches the three muxes together and each tree starts at the pins.
# They stay locked through the tree builder, which would move them back to
# their sinks' centre.
# Each root mux becomes a mux2i_4 and scan_clk's port buffer a buf_8. At ss into the first
# trunk inverter (about 0.05 pF) the mux2_8 takes 0.40 ns to its rising output and 0.69 to
# its falling one; the mux2i_4 takes 0.29 ns to the falling output that the registers'
# rising edge becomes, and it inverts, so the trunk needs one inverter fewer for an even
# count (sign-off run 8's trunk took 0.65 ns over two inverters to the top cells). Into
# the three roots (about 0.03 pF) the clkbuf_4 of the placement stage takes 0.23 ns and
# the buf_8 0.15. Registers see the same clock function through an even count of
# inversions, so the netlist stays equivalent to the RTL.
set root_cell sky130_fd_sc_hd__mux2i_4
set port_buffer_cell sky130_fd_sc_hd__buf_8
# A mux2 root gives way to a mux2i of the same inputs, under the same name: its output is
# the inverse, which the trunk's count of inverters makes good.
proc invert_root {inst} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach pin {A0 A1 S X} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block [[ord::get_db] findMaster $::root_cell] $name]
    foreach pin {A0 A1 S} { [$new findITerm $pin] connect [dict get $nets $pin] }
    [$new findITerm Y] connect [dict get $nets X]
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    puts "root: $name is now a [string map {sky130_fd_sc_hd__ {}} $::root_cell]"
    return $new
}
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
        if {$liberty eq "NULL" || ![$liberty is_buffer]} {
            set inst [invert_root $inst]
            set roots [lreplace $roots end end $inst]
            break
        }
        $inst swapMaster [[ord::get_db] findMaster $port_buffer_cell]
        set net [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getNet }] 0]
    }
}

# leaf clock gates
# Each lane and engine gate is cloned so that one copy drives about
# gate_fanout registers that lie within leaf_span of each other; the clones
# share CLK, GATE and SCE, so they are logically one gate. The tree then
# reaches the gates at leaf level. A group wider than leaf_span (a lane's
# product registers lie apart) is halved again: with 12 registers spread over
# 400 um, a sdlclkp_4 gave 0.70 ns of slew at ss, and with 12 within 150 um
# still 0.30 ns, over the 0.26 ns that keeps tt within sign-off's 150 ps.
set gate_fanout 8
set leaf_span 120000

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

# Halve a group along its longer side while its width plus height exceeds span.
proc split_by_span {sinks span} {
    if {[llength $sinks] <= 1} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span} { return [list $sinks] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set cut [expr {[llength $sinks] / 2}]
    return [concat [split_by_span [lrange $sorted 0 [expr {$cut - 1}]] $span] \
                [split_by_span [lrange $sorted $cut end] $span]]
}

# Groups of at most size items by location, none wider than span.
proc leaf_groups {sinks size span} {
    set count [expr {int(ceil([llength $sinks] / double($size)))}]
    set groups {}
    foreach group [split_by_location $sinks $count] {
        set groups [concat $groups [split_by_span $group $span]]
    }
    return $groups
}

set ::lockup_drivers {}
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
    # A lockup latch behind a gate moves to the gate's own clock input, where the tree gives it a
    # leaf buffer on a lockup tap as it does a lockup on an ungated branch. In shift scan_en
    # holds every gate open (SCE), so both branches carry the same edges; in func the latch
    # carries no data. A gate copy of its own, the smallest, opened the lockups 0.15 to 0.33 ns
    # after the clk_smp registers' mean at ss on sign-off run 12 and set scan_clk's skew at
    # 0.609 ns, against 0.034 ns for the one ungated lockup's leaf buffer.
    set clock_net [[$gate findITerm CLK] getNet]
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        if {![string match *__dlxtn_* [[[$iterm getInst] getMaster] getName]]} continue
        $iterm disconnect
        $iterm connect $clock_net
    }
    set sinks [lmap sink $sinks { if {[string match *__dlxtn_* [[[[lindex $sink 0] getInst] getMaster] getName]]} continue; set sink }]
    set groups [leaf_groups $sinks $gate_fanout $leaf_span]
    set count [llength $groups]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set copy $gate
            set net $gated_net
        } else {
            set suffix leaf$index
            set copy [odb::dbInst_create $block [$gate getMaster] ${name}_$suffix]
            set net [odb::dbNet_create $block ${name}_${suffix}_gclk]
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

# clock trees
# Each domain gets a tree of uniform depth, built here by location, so that
# every register and macro clock pin sits behind the same number of stages:
#   level 0: register clock pins, in leaf groups of leaf_fanout by location,
#            each driven by a leaf_cell at its centre;
#   level 1: those leaf buffers, the gate copies (each drives about
#            gate_fanout registers) and one macro_cell beside each SRAM clock
#            pin, so that a macro is clocked at leaf depth; each lockup latch has
#            a leaf buffer of its own, hung higher (lockup taps);
#   level 2 and up: groups of the fanouts in branch_fanouts, each driven by a
#            branch_cell at its centre, until two cells or fewer remain;
#   then a trunk of trunk_cell from the root mux to those top cells.
# The tree builder's own trees spread the clk_smp registers over 1.3 ns at ss
# on this placement (3.98 to 5.30 ns on the ungated leaves alone), since it
# balances gated, free and macro branches coarsely.
# At ss a clkbuf_16 costs 0.40 to 0.73 ns a level and a clkinv_16 0.22 to
# 0.51, with a sharper edge, so branches and trunk are inverters.
# Leaf loads are kept small for sign-off's 150 ps clock-pin slew at tt: a
# clkbuf_8 with 20 registers and a sdlclkp_4 with 12 both give about 0.45 ns
# and 0.24 ns of slew at ss, so gated and free leaves also match in delay.
set leaf_fanout 20
set leaf_cell sky130_fd_sc_hd__clkbuf_8
set macro_cell sky130_fd_sc_hd__clkbuf_4
# Level 2 takes 16 and level 3 six, so that clk_smp's 1,237 level-1 cells
# (662 leaves, 555 gate copies, 20 macro pins) need four branch levels, not
# five: at ss each level cost 0.38 to 0.57 ns on the latest path of sign-off
# run 2 (3.597 ns; pin to mux 0.44, trunk 0.31, five levels 2.34, gate 0.48).
# Two top cells, each driving two level-4 cells, replace one top cell that drove all four
# (0.61 pF and 0.57 ns at ss on sign-off run 7); the trunk's last stage drives each from
# an inverter of its own.
# Level 4 takes six, so that 16 to 24 level-3 cells give four level-4 cells and two top
# cells: at four, the first release-1.2 tree's 17 level-3 cells gave five level-4 cells
# under three level-5 cells (two, two and one) and a sixth level, and level 4's outputs
# spread 0.258 ns at ss against 0.044 ns on release 1.1's tree. At five, the active-file
# gate's 601 copies (4,480 registers at up to 8 a copy, where leaves take 20) gave 1,721
# level-1 cells, 136 level-2 and 24 level-3 cells, five level-4 cells and again a sixth
# level (level 4 at 2.076 ns on the tree-stage estimate).
set branch_fanouts {16 6 6 2 2 2 2}
set top_cells 2
set branch_cell sky130_fd_sc_hd__clkinv_16
set trunk_cell sky130_fd_sc_hd__clkinv_16
# The trunk's last stage, where it stands beside the root mux: one cell for the farthest top
# cell and one for each other (see the trunk below).
set split_far_cell sky130_fd_sc_hd__inv_12
set split_near_cell sky130_fd_sc_hd__clkinv_8
set trunk_step 1600
# A branch cell whose load exceeds split_ratio times its level's median is split in two by
# location. On the release layout the latest level-2 cells drove 0.23 to 0.29 pF of wire
# against 0.10 to 0.15 for the earliest (0.41 ns of spread at ss); at the largest size they
# cannot be made faster, so sizing held every other branch back to them. Levels of fewer
# than split_min_cells cells are left whole: their loads are the die-wide top of the tree.
# At 1.3 on the tree-stage trial of the two top cells, 12 level-2 cells split and the latest
# clk_smp register read 3.49 ns at ss on the estimate; at 1.15, 17 split and it read 3.47.
set split_ratio 1.15
set split_min_cells 8

proc is_buffer {inst} {
    set liberty [sta::find_liberty_cell [[$inst getMaster] getName]]
    return [expr {$liberty ne "NULL" && [$liberty is_buffer]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { return [sink_location $iterm] }
    return [list [expr {round($x)}] [expr {round($y)}]]
}

# One clock buffer at x y, its input on no net yet, its output on a new clock
# net. The net's name differs from the cell's: a Verilog reader refuses a
# cell that has a wire's name.
proc new_clock_buffer {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc centre {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Drive each group of {iterm x y} items from a new buffer at its centre; return the buffers' inputs as items.
proc drive_groups {groups master prefix} {
    set inputs {}
    set index 0
    foreach group $groups {
        lassign [centre $group] x y
        set inst [new_clock_buffer $master ${prefix}_$index $x $y]
        set net [output_net $inst]
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend inputs [list [$inst findITerm A] $x $y]
        incr index
    }
    return $inputs
}

# Total load in pF at the slow corner of the net that an instance drives.
proc output_load {inst} {
    set net [output_net $inst]
    set file $::flow_dir/tree_load.rpt
    report_net -digits 5 [$net getName] > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {Total capacitance: ([0-9.e-]+)} $text - range]} { error "tree: no load for [$net getName]" }
    return [lindex [split $range -] end]
}

# Split each cell of a new level whose load exceeds split_ratio times the level's median: the
# second half of its loads by location goes to a new cell of the same master at their centre.
# Returns the level's inputs as items, the new cells' included.
proc split_heavy {items prefix} {
    global split_ratio split_min_cells
    if {[llength $items] < $split_min_cells} { return $items }
    estimate_parasitics -placement
    set loads [lmap item $items { output_load [[lindex $item 0] getInst] }]
    set median [lindex [lsort -real $loads] [expr {[llength $loads] / 2}]]
    set index [llength $items]
    set split 0
    foreach item $items load $loads {
        if {$load <= $split_ratio * $median} continue
        set inst [[lindex $item 0] getInst]
        set sinks [lmap iterm [[output_net $inst] getITerms] {
            if {[$iterm isOutputSignal]} continue
            concat [list $iterm] [pin_location $iterm]
        }]
        if {[llength $sinks] < 2} continue
        lassign [split_by_location $sinks 2] first second
        lassign [centre $first] x y
        $inst setLocation $x $y
        lassign [centre $second] x y
        set copy [new_clock_buffer [[$inst getMaster] getName] ${prefix}_$index $x $y]
        set net [output_net $copy]
        foreach sink $second {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend items [list [$copy findITerm A] $x $y]
        incr index
        incr split
    }
    puts "tree: $prefix median load [format %.3f $median] pF, $split cells split"
    return $items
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

# The last cell of each chain from a pin is the domain's root mux. scan_clk's
# chain ends at a port buffer that drives the three muxes: it gets no tree.
set tree_roots {}
foreach {name inst} $roots { dict set tree_roots $name $inst }
set tree_roots [dict filter $tree_roots script {name inst} { expr {![is_buffer $inst]} }]

set spare_sinks {}
foreach {name root} $tree_roots {
    set root_net [output_net $root]
    set registers {}
    set level1 {}
    set lockups {}
    set macros 0
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lassign [pin_location $iterm] x y
            set buffer [new_clock_buffer $macro_cell ${name}_macro_$macros $x $y]
            set net [output_net $buffer]
            $iterm disconnect
            $iterm connect $net
            lappend level1 [list [$buffer findITerm A] $x $y]
            incr macros
        } elseif {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
            lappend level1 [concat [list $iterm] [sink_location $iterm]]
        } elseif {[string match *__dlxtn_* [[$inst getMaster] getName]]} {
            # A lockup on the domain's own clock gets a leaf buffer for a lockup tap.
            lassign [sink_location $iterm] x y
            set buffer [new_clock_buffer $leaf_cell ${name}_lockup_[llength $lockups] $x $y]
            dict lappend ::lockup_drivers $name $buffer
            $iterm disconnect
            $iterm connect [output_net $buffer]
            lappend lockups [list [$buffer findITerm A] $x $y]
        } elseif {[string match spare_*_dff [$inst getName]]} {
            $iterm disconnect
            lappend spare_sinks [concat [list $iterm] [sink_location $iterm]]
        } else {
            lappend registers [concat [list $iterm] [sink_location $iterm]]
        }
    }
    set gates [expr {[llength $level1] - $macros}]
    # A spare flop farther than spare_leaf_reach from every planned leaf and gate copy
    # joins the registers and gets a leaf: hung on the nearest one, up to 408 um away, the
    # second release-1.2 tree read 0.420 ns of slew at ss at a spare's clock pin (0.270
    # ns at tt, against the 150 ps limit). 60 um is half a leaf's span.
    set spare_leaf_reach 60000
    set gate_items [lmap item $level1 {
        if {![string match *__sdlclkp_* [[[[lindex $item 0] getInst] getMaster] getName]]} continue
        set item
    }]
    set points [concat [lmap group [leaf_groups $registers $leaf_fanout $leaf_span] { centre $group }] \
                    [lmap item $gate_items { lrange $item 1 2 }]]
    set near_spares {}
    set far_spares 0
    foreach spare $spare_sinks {
        lassign $spare iterm x y
        set d [tcl::mathfunc::min {*}[lmap point $points { expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)} }]]
        if {$d > $spare_leaf_reach} {
            lappend registers $spare
            incr far_spares
        } else {
            lappend near_spares $spare
        }
    }
    set groups [leaf_groups $registers $leaf_fanout $leaf_span]
    set count [llength $groups]
    set leaves [drive_groups $groups $leaf_cell ${name}_leaf]
    set items [concat $level1 $leaves]
    puts "tree: $name has [llength $registers] registers in $count leaves, $gates gate copies and $macros macro pins at level 1"
    # spare flops
    # The tree is built without the spare flops (specification, "Spare cells"). As sinks of
    # their own, spread on the spare grid, each took a leaf of its own: on the first
    # release-1.2 tree (commit dbf56ec) clk_smp had 796 leaves against release 1.1's 672, a
    # sixth branch level and a trunk of 1,806 um against 1,369, and read 3.925 ns latest and
    # 0.943 ns of skew at ss on the tree-stage estimate (release 1.1: 2.890 and 0.374).
    # Each other one goes onto the nearest leaf or gate copy of its domain instead, before
    # the leaves are sized: ungated leaves alone lay up to 420 um from a spare in the lanes,
    # where the registers are behind the lane gates.
    set spare_reach 0
    set spare_drivers [concat $leaves $gate_items]
    foreach spare $near_spares {
        lassign $spare iterm x y
        if {![llength $spare_drivers]} { error "tree: $name has spare flops but no leaves" }
        set nearest {}
        foreach leaf $spare_drivers {
            set d [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
            if {$nearest eq "" || $d < [lindex $nearest 0]} { set nearest [list $d [lindex $leaf 0]] }
        }
        $iterm connect [output_net [[lindex $nearest 1] getInst]]
        set spare_reach [expr {max($spare_reach, [lindex $nearest 0])}]
    }
    if {[llength $spare_sinks]} {
        puts "tree: $name has [llength $near_spares] spare flops on their nearest leaves and gate copies, at most [expr {$spare_reach / 1000.0}] um away, and $far_spares among the registers"
    }
    set spare_sinks {}
    # Branch levels are inverters; the trunk is too, and it takes one more
    # cell where that makes the count of inverting stages, the root's included,
    # even, so that every register sees the rising edge.
    # A split can leave a level one cell more than its fanout plans for, so levels are
    # added until top_cells remain.
    set levels 0
    set level 2
    set level_items [dict create 2 $items]
    while {[llength $items] > $top_cells} {
        if {$levels >= [llength $branch_fanouts]} { error "tree: $name has [llength $items] cells after [llength $branch_fanouts] levels" }
        set fanout [lindex $branch_fanouts $levels]
        set count [expr {int(ceil([llength $items] / double($fanout)))}]
        # Level 3 is made a multiple of the four level-4 cells, so that each of those drives
        # the same number: with 17 level-3 cells (five, four, four and four) level 4's outputs
        # spread 0.145 ns at ss, with no size left to even them, and level 2's 0.320 ns
        # (release 1.1's 16: 0.044 and 0.085 ns).
        if {$level == 3 && $count > $top_cells * 2} {
            set count [expr {int(ceil($count / double($top_cells * 2))) * $top_cells * 2}]
        }
        set items [drive_groups [split_by_location $items $count] $branch_cell ${name}_level$level]
        # Only level 2 is split: on a tree-stage trial one split level-3 cell gave 17
        # cells, five level-4 cells and a fifth branch level.
        if {$level == 2} { set items [split_heavy $items ${name}_level$level] }
        dict set level_items $level $items
        puts "tree: $name level $level has [llength $items] cells"
        incr level
        incr levels
    }

    # trunk from the root mux to the top cells
    # Its first cell stands beside the mux, which drives a long wire slowly; its last
    # drives the top cells from their centre.
    lassign [centre $items] top_x top_y
    lassign [$root getLocation] root_x root_y
    set distance [expr {abs($top_x - $root_x) + abs($top_y - $root_y)}]
    set count [expr {max(1, int(ceil($distance / ($trunk_step * 1000.0))))}]
    set root_inversions [expr {[string match *mux2i* [[$root getMaster] getName]] ? 1 : 0}]
    if {($count + $levels + $root_inversions) % 2} { incr count }
    # The last stage has one inverter per top cell. On sign-off run 12 one clkinv_16 beside
    # the mux drove both of clk_smp's top cells, 1,418 um apart, through 570 fF of routed
    # net, and the farther top cell's input slew read 0.754 ns at ss against the SDC's 0.75.
    # Moving that inverter up the trunk does not help: on the tree-stage estimate the mux's
    # own slew rose from 0.58 ns to 1.14 at a quarter of the way and the top cells' slew rose.
    set net $root_net
    for {set k 0} {$k < $count - 1} {incr k} {
        set x [expr {round($root_x + ($top_x - $root_x) * $k / double($count))}]
        set y [expr {round($root_y + ($top_y - $root_y) * $k / double($count))}]
        set inst [new_clock_buffer $trunk_cell ${name}_trunk$k $x $y]
        [$inst findITerm A] connect $net
        set net [output_net $inst]
    }
    set k [expr {$count - 1}]
    set x [expr {round($root_x + ($top_x - $root_x) * $k / double($count))}]
    set y [expr {round($root_y + ($top_y - $root_y) * $k / double($count))}]
    # Beside the root the stage's inputs are the mux2i_4's whole load: with a clkinv_16 for
    # each of clk_smp's two top cells its slew read 1.011 ns at ss on sign-off run 13 against
    # the SDC's 0.75. On that run's extraction a clkinv_8 for the nearer top cell and an
    # inv_12 for the farther read 0.654 ns at the mux and 0.496 and 0.665 ns at the top
    # cells' inputs; two clkinv_8 read 0.597 and 0.732, two inv_12 0.712 and 0.666.
    set farthest -1
    if {$k == 0 && [llength $items] > 1} {
        set reach {}
        foreach item $items { lappend reach [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] }
        set farthest [lsearch -exact $reach [tcl::mathfunc::max {*}$reach]]
    }
    set i 0
    foreach item $items {
        set cell $trunk_cell
        if {$farthest >= 0} { set cell [expr {$i == $farthest ? $split_far_cell : $split_near_cell}] }
        set inst [new_clock_buffer $cell ${name}_trunk${k}_$i $x $y]
        [$inst findITerm A] connect $net
        [lindex $item 0] connect [output_net $inst]
        incr i
    }
    puts "tree: $name trunk has $count stages ([expr {$count - 1 + [llength $items]}] buffers) over [expr {$distance / 1000}] um"
    # lockup taps
    # The dlxtn lockups open on the falling edge of GATE_N, and the tree sizes and balances
    # the rising one. The falling source edge goes through the root's rising output (0.61
    # ns at ss against 0.29 falling) and the inv_* levels' slower rise: at leaf level the
    # lockups landed 0.3 to 0.4 ns after the registers' mean on a tree-stage trial, and
    # were the latest sinks. So each lockup's leaf buffer hangs two inverting
    # stages above the level-2 cell nearest to it, on the input net of the cell that drives
    # that level-2 cell (the leaves' polarity), and is sized on the falling edge below.
    if {[llength $lockups] && $levels == 0} { error "tree: $name has lockups but no level 2" }
    foreach lockup $lockups {
        lassign $lockup input x y
        set nearest {}
        foreach item [dict get $level_items 2] {
            set d [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$nearest eq "" || $d < [lindex $nearest 0]} { set nearest [list $d [lindex $item 0]] }
        }
        set above [[[[lindex $nearest 1] getNet] getFirstOutput] getInst]
        set master [[$above getMaster] getName]
        if {![string match *inv_* $master]} { error "tree: [$above getName] above a level-2 cell is a $master, not an inverter" }
        set tap [[$above findITerm A] getNet]
        $input connect $tap
        # The leaf buffer stays beside its lockup and hangs the wire to it on the tap net. Beside
        # the tapped cell, driving that wire (sign-off run 13), clkbuf_16 was the size nearest the
        # mean and the lockups opened 0.22 to 0.73 ns late at ss. Run 13's lockups were late
        # chiefly through the root mux's slow rising output (1.011 ns of slew; see the trunk):
        # with the trunk's split sizes on that tree a clkbuf_1 beside the lockup opened it 0.21
        # to 0.25 ns before the registers' mean at ss on the placement estimate, inside the
        # reach of the delay buffers that the sizing below chooses from.
        lassign [$above getLocation] above_x above_y
        puts "tree: [[$input getInst] getName] taps [$tap getName], the input of [$above getName], [expr {(abs($above_x - $x) + abs($above_y - $y)) / 1000.0}] um from its lockup"
    }
}
detailed_placement
foreach {clock inst} $roots { $inst setPlacementStatus PLACED }
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sizing by level
# Branches differ in wire and leaves in load (a gate copy or a leaf near a
# macro edge may drive one register, others 20), which spread the clk_smp
# registers over 0.73 ns at ss with every cell at its first size; sizing the
# leaves alone left 0.64 ns, since their inputs already arrive apart.
# So each level, from the top down, takes for every cell the size of its own
# kind whose output arrival, at the slow corner, lies nearest one common
# target; the target is the one that leaves the level's outputs least
# spread. Delays come from the timer's own calculation at each size; input
# arrivals are taken once a level, after the level above has changed.
# Sizes whose output slew at ss exceeds the limit are not used: at the leaves
# 0.26 ns at ss, about 0.15 ns at tt, sign-off's limit on clock pins; inside
# the tree 0.30 ns. A level-2 clkinv_8 at 0.20 pF gives 0.34 ns of slew, and the
# gate copies behind it took 0.53 ns against 0.45 behind a sharper edge: at 0.45 the
# latest clk_smp register read 3.47 ns at ss on the tree-stage estimate, at 0.30 3.45.
# The kit's inv_8 to inv_16 fall faster than a clkinv_16 and rise slower (at ss, 0.4 pF and
# 0.3 ns of input slew: 0.33 against 0.47 ns falling, 0.54 against 0.44 rising), so levels
# whose output falls on the registers' rising edge take them where they land nearer the
# target; on a tree-stage trial the leaves' target came 0.23 ns earlier and their spread
# fell from 0.39 to 0.24 ns. The other edge carries the lockups and the SRAMs' read
# launch, so its slew stays within other_slew_limit, inside the SDC's 0.75 ns.
set leaf_slew_limit 0.26
set branch_slew_limit 0.30
set other_slew_limit 0.60
# Interchangeable cells of each kind, with their input and output pins. A
# buffer leaf that drives few registers is too fast even as a clkbuf_1, so
# the clock delay buffers are buffers too.
set cell_kinds [list \
    buffer {A X {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}} \
    inverter {A Y {clkinv_2 clkinv_4 clkinv_8 clkinv_16 inv_8 inv_12 inv_16}} \
    gate {CLK GCLK {sdlclkp_1 sdlclkp_2 sdlclkp_4}}]

# Arrival in ns and edge (rise or fall) at a pin for the clock's rising source edge.
proc source_rise_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        set found ""
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock" [$path tag]]} { set found [expr {[$path arrival] * 1e9}] }
        }
        $paths finish
        if {$found ne ""} { return [list $found $edge] }
    }
    return {}
}

# Delay and slew in ns of one arc from the timer's calculation at the slow corner.
proc arc_delay {inst input in_edge output out_edge} {
    set name [$inst getName]
    # report_dcalc writes past with_output_to_variable, so through a file.
    set file $::flow_dir/sizing.dcalc
    report_dcalc -from [get_pins $name/$input] -to [get_pins $name/$output] -scene slow -max -digits 4 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set marks {rise ^ fall v}
    set start [string first "$input [dict get $marks $in_edge] -> $output [dict get $marks $out_edge]" $text]
    if {$start < 0} { error "sizing: no arc $input to $output in $name" }
    set arc [string range $text $start end]
    if {![regexp {Delay = ([0-9.]+)} $arc - delay] || ![regexp {Slew = ([0-9.]+)} $arc - slew]} {
        error "sizing: no delay for $name"
    }
    return [list $delay $slew]
}

proc size_level {clock insts slew_limit label} {
    global cell_kinds
    if {[llength $insts] < 2} return
    sta::worst_slack_cmd max
    set options {}
    foreach inst $insts {
        set master [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
        set kind ""
        dict for {name entry} $cell_kinds {
            if {$master in [lindex $entry 2]} { set kind $name }
        }
        if {$kind eq ""} { error "sizing: [$inst getName] is a $master" }
        lassign [dict get $cell_kinds $kind] input output cells
        set found [source_rise_arrival [get_pins [$inst getName]/$input] $clock]
        if {![llength $found]} { error "sizing: [$inst getName] has no $clock arrival" }
        lassign $found arrival in_edge
        set out_edge [expr {$kind eq "inverter" ? ($in_edge eq "rise" ? "fall" : "rise") : $in_edge}]
        set choices {}
        set sharpest {}
        foreach option $cells {
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$option]
            lassign [arc_delay $inst $input $in_edge $output $out_edge] delay slew
            set choice [list sky130_fd_sc_hd__$option [expr {$arrival + $delay}] $slew]
            # The other edge (lockups, the SRAMs' read launch) stays inside the SDC's limit.
            lassign [arc_delay $inst $input [expr {$in_edge eq "rise" ? "fall" : "rise"}] $output [expr {$out_edge eq "rise" ? "fall" : "rise"}]] - other_slew
            if {$slew <= $slew_limit && $other_slew <= $::other_slew_limit} { lappend choices $choice }
            if {$sharpest eq "" || $slew < [lindex $sharpest 2]} { set sharpest $choice }
        }
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
        if {![llength $choices]} { set choices [list $sharpest] }
        lappend options [list $inst $choices]
    }
    # target: the arrival that leaves the smallest spread, in 10 ps steps
    set all [concat {*}[lmap entry $options { lmap choice [lindex $entry 1] { lindex $choice 1 } }]]
    set best {}
    for {set target [tcl::mathfunc::min {*}$all]} {$target <= [tcl::mathfunc::max {*}$all]} {set target [expr {$target + 0.01}]} {
        set picks [lmap entry $options {
            set nearest {}
            foreach choice [lindex $entry 1] {
                if {$nearest eq "" || abs([lindex $choice 1] - $target) < abs([lindex $nearest 1] - $target)} { set nearest $choice }
            }
            set nearest
        }]
        set arrivals [lmap pick $picks { lindex $pick 1 }]
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        if {$best eq "" || $spread < [lindex $best 0] - 1e-6} { set best [list $spread $target $picks] }
    }
    lassign $best spread target picks
    set changed 0
    foreach entry $options pick $picks {
        set inst [lindex $entry 0]
        if {[[$inst getMaster] getName] ne [lindex $pick 0]} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $pick 0]]
            incr changed
        }
    }
    puts "sizing: $clock $label has [llength $insts] cells, $changed resized, target [format %.3f $target] ns, output spread [format %.3f $spread] ns at the slow corner"
}

# Late arrival in ns at a pin for the clock's falling source edge, counted from that edge.
proc source_fall_arrival {pin clock} {
    set fall_time [expr {[lindex [[get_clocks $clock] waveform] 1] * 1e9}]
    set vertex [lindex [$pin vertices] 0]
    set found ""
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ slow \\S+ $clock v \\(clock" [$path tag]]} { set found [expr {[$path arrival] * 1e9 - $fall_time}] }
        }
        $paths finish
        if {$found ne ""} { return $found }
    }
    error "sizing: [get_full_name $pin] has no falling $clock arrival"
}

# Each lockup's leaf buffer takes the size of its kind that puts the lockup's
# GATE_N, on the falling source edge, nearest the mean rising-edge arrival of the domain's
# registers at the slow corner.
proc size_lockups {clock} {
    global cell_kinds leaf_slew_limit
    if {![dict exists $::lockup_drivers $clock]} return
    set block [ord::get_db_block]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[string match *_N [get_property $pin lib_pin_name]]} continue
        set found [source_rise_arrival $pin $clock]
        if {[llength $found]} { lappend arrivals [lindex $found 0] }
    }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    foreach inst [dict get $::lockup_drivers $clock] {
        set master [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
        set cells [lindex [dict get $cell_kinds [expr {[string match sdlclkp* $master] ? "gate" : "buffer"}]] 2]
        set sink [lindex [lmap iterm [[output_net $inst] getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }] 0]
        set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        set best {}
        # A swap drops the estimated wire of the nets at the cell (a tree-stage trial read a
        # lockup 0.37 ns early after swapping a cell out and back), so each size is timed
        # on a fresh estimate.
        # Sizes over the leaves' slew bound at the lockup are not taken (sign-off's 150 ps
        # clock-pin limit at tt), unless none is within it.
        set sharpest {}
        foreach option $cells {
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$option]
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            set arrival [source_fall_arrival $pin $clock]
            set slew [get_property $pin slew_max]
            if {$sharpest eq "" || $slew < [lindex $sharpest 2]} { set sharpest [list $option $arrival $slew] }
            if {$slew > $leaf_slew_limit} continue
            if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} { set best [list $option $arrival $slew] }
        }
        if {$best eq ""} { set best $sharpest }
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $best 0]]
        puts "sizing: $clock [$inst getName] is a [lindex $best 0], falling edge at [format %.3f [lindex $best 1]] ns against a register mean of [format %.3f $target] ns at the slow corner"
    }
    estimate_parasitics -placement
}

foreach {name root} $tree_roots {
    set by_level {}
    set leaves {}
    foreach inst [$block getInsts] {
        set cell [$inst getName]
        if {[regexp "^${name}_level(\\d+)_" $cell - level]} { dict lappend by_level $level $inst; continue }
        if {[string match ${name}_leaf_* $cell] || [string match ${name}_macro_* $cell]} { lappend leaves $inst; continue }
        if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
        if {[string match *_lockup* $cell]} continue
        # A gate copy belongs to the tree whose cell drives its CLK.
        set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        if {[string match ${name}_* [$driver getName]]} { lappend leaves $inst }
    }
    foreach level [lsort -integer -decreasing [dict keys $by_level]] {
        size_level $name [dict get $by_level $level] $branch_slew_limit "level $level"
        estimate_parasitics -placement
    }
    size_level $name $leaves $leaf_slew_limit leaves
    # Leaf sizes change level 2's loads (a clkbuf_16 has twice a clkbuf_8's input
    # capacitance), so level 2 and the leaves are sized once more on them.
    if {[dict exists $by_level 2]} {
        estimate_parasitics -placement
        size_level $name [dict get $by_level 2] $branch_slew_limit "level 2, second pass"
        estimate_parasitics -placement
        size_level $name $leaves $leaf_slew_limit "leaves, second pass"
    }
    size_lockups $name
}
detailed_placement
estimate_parasitics -placement

# domain balance
# clk_ref and clk_host clock few registers, so their trees are much shorter
# than clk_smp's. Delay buffers ahead of each tree bring their mean latency to
# that of the clk_smp registers they meet: the capture registers of the epoch
# crossing for clk_ref, and every register for clk_host, since scan_clk runs
# every tree in shift.
# clk_host is balanced at the slow corner. clk_ref is brought to arrive
# balance_lag ns after its capture registers at the corner where it comes
# earliest: balanced at the slow corner alone, release 1.1's clk_ref tree came
# 0.08 ns ahead of clk_smp's at ff, which left the epoch crossing's hold 0.068 ns
# against the 0.25 ns phase window (specification, Clocks, "clk_ref phase
# window"). A later clk_ref spends setup only, of which the crossing has 9 ns.
set reference_clock clk_smp
set balanced_clocks {clk_ref clk_host}
set balance_corners {clk_ref {slow fast} clk_host {slow}}
set balance_lag {clk_ref 0.05 clk_host 0.0}
# The last cell is chosen from all of them; the clkbuf_4 to clkbuf_16 give the smallest
# steps (0.20 to 0.23 ns at ss into one cell input).
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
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

# Gap of a clock to its targets: the largest, over its corners, of target plus
# lag less its mean latency; positive while the clock comes too early.
proc balance_gap {clock targets lag} {
    set gaps {}
    dict for {corner target} $targets {
        lappend gaps [expr {$target + $lag - [mean [dict values [latencies $clock $corner]]]}]
    }
    return [tcl::mathfunc::max {*}$gaps]
}

set reference [dict create]
foreach corner {slow fast} { dict set reference $corner [latencies $reference_clock $corner] }
foreach clock $balanced_clocks {
    if {[get_clocks -quiet $clock] eq ""} continue
    set capture [crossing_capture_pins $clock $reference_clock]
    set targets [dict create]
    foreach corner [dict get $balance_corners $clock] {
        set at [dict get $reference $corner]
        set target [mean [dict values $at]]
        if {[llength $capture]} {
            set target [mean [lmap pin $capture { dict get $at $pin }]]
        }
        dict set targets $corner $target
    }
    set lag [dict get $balance_lag $clock]
    set net [mux_output_net $clock]
    set gap [balance_gap $clock $targets $lag]
    set step 0
    while {$gap > $balance_tolerance} {
        set last_gap $gap
        incr step
        set driver [$net getFirstOutput]
        lassign [sink_location $driver] x y
        set cell [insert_buffer -net [$net getName] -buffer_cell [lindex $delay_cells 0] \
                      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                      -buffer_name ${clock}_balance$step -net_name ${clock}_balance${step}_clock]
        set inst [sta::sta_to_db_inst $cell]
        estimate_parasitics -placement
        set gap [balance_gap $clock $targets $lag]
        if {$gap >= -$balance_tolerance} continue
        # The last cell overshoots: keep the delay cell that lands closest, or none.
        set best [list [expr {abs($gap)}] [lindex $delay_cells 0]]
        foreach master [lrange $delay_cells 1 end] {
            $inst swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set trial [balance_gap $clock $targets $lag]
            if {abs($trial) < [lindex $best 0]} { set best [list [expr {abs($trial)}] $master] }
        }
        if {$last_gap < [lindex $best 0]} {
            remove_delay_cell $inst
            incr step -1
        } else {
            $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        }
        estimate_parasitics -placement
        set gap [balance_gap $clock $targets $lag]
        break
    }
    set report {}
    dict for {corner target} $targets {
        lappend report "$corner [format %.3f [expr {[mean [dict values [latencies $clock $corner]]] - $target}]]"
    }
    puts "balance: $clock has $step delay cells; its mean latency less its targets' (ns): [join $report {, }]"
}
detailed_placement

# constraints after the tree
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $sdc
source $here/../constraints/flow_lockups.sdc
estimate_parasitics -placement

# electrical repair after the tree
# The tree moved cells and took room, so slew and capacitance are repaired
# again, with the same margin as in placement, before timing repair.
set repair_margin 20
repair_design -slew_margin $repair_margin -cap_margin $repair_margin

# setup repair
repair_timing -setup -repair_tns 100 -verbose

# hold repair at both corners
# The SRAM views are typical only, so their input pins get 0.1 ns more hold
# margin through a pin uncertainty during repair: the SDC's 0.05 ns plus 0.1.
# A pin uncertainty also replaces the clock's setup value there, so the
# largest setup uncertainty of the clocks at the SRAMs (scan_clk's 1.0 ns) is
# kept, and padding spends no setup that the SDC holds back.
set hold_margin 0.05
set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend sram_clock_pins $pin }
}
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
