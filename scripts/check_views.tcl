# Hand-off view check: LEF abstract against the layout, and each corner's and mode's Liberty against flat timing at the ports
# CHECK_STAGE selects one session: lef, flat (one corner and mode) or model (one corner and
# mode, compared with flat).
set stage $::env(CHECK_STAGE)
set views $::env(CHECK_VIEWS)
set out $::env(CHECK_OUT)
set name duffel_mpr
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func shift}
file mkdir $out

# Liberty of a mode and corner, as flow/views.tcl names it
proc library {mode corner} {
    global name
    return [expr {$mode eq "func" ? "${name}_$corner" : "${name}_${mode}_$corner"}]
}

# Agreement of the model's port slacks with flat timing, for setup and hold at every corner:
# the chip top times hold at ss, tt and ff in both modes, and setup from the same Liberty.
set tolerance 0.020

# Ports left out of the comparison, with the reason
# rst_n is bounded by set_max_delay -ignore_clock_latency and has no hold check. A model's
# recovery constraint holds the block's clock latency, which that bound leaves out, so the
# chip top keeps the bound from the ports-only SDC and the Liberty cannot match it.
set not_compared {rst_n}

set failures 0
proc fail {message} {
    global failures
    puts "check-views: FAIL $message"
    incr failures
}

proc finish {what} {
    global failures
    if {$failures} {
        puts "check-views: $what: $failures failures"
        exit 1
    }
    puts "check-views: $what: pass"
}

# ---------------------------------------------------------------------------------------------
# LEF abstract
# The abstract must be the die, carry every port with its geometry and layers on the same side
# of the die, and block met1 to met4, which the block's signals use. Each corner's and mode's
# Liberty must have the same ports.
if {$stage eq "lef"} {
    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    read_lef $views/$name.lef
    set master ""
    foreach lib [[ord::get_db] getLibs] {
        if {[set found [$lib findMaster $name]] ne "NULL"} {
            set master $found
        }
    }
    if {$master eq ""} {
        fail "$views/$name.lef holds no macro $name"
        finish "LEF"
    }

    # size
    set die [$block getDieArea]
    set die_x [$die xMin]
    set die_y [$die yMin]
    set die_w [expr {[$die xMax] - $die_x}]
    set die_h [expr {[$die yMax] - $die_y}]
    puts [format "check-views: die %.2f x %.2f um, LEF %.2f x %.2f um" [expr {$die_w / double($dbu)}] \
              [expr {$die_h / double($dbu)}] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    if {[$master getWidth] != $die_w || [$master getHeight] != $die_h} {
        fail "LEF size differs from the die"
    }

    # pins
    # A shape's side is the die edge that it touches; the LEF counts from the die's lower left.
    proc side {x0 y0 x1 y1 w h} {
        set sides {}
        if {$x0 == 0} { lappend sides west }
        if {$x1 == $w} { lappend sides east }
        if {$y0 == 0} { lappend sides south }
        if {$y1 == $h} { lappend sides north }
        return $sides
    }
    set layout_pins {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x0 [expr {[$box xMin] - $die_x}]
                set y0 [expr {[$box yMin] - $die_y}]
                set x1 [expr {[$box xMax] - $die_x}]
                set y1 [expr {[$box yMax] - $die_y}]
                lappend shapes [list [[$box getTechLayer] getName] $x0 $y0 $x1 $y1 [side $x0 $y0 $x1 $y1 $die_w $die_h]]
            }
        }
        dict set layout_pins [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                lappend shapes [list [[$box getTechLayer] getName] $x0 $y0 $x1 $y1 [side $x0 $y0 $x1 $y1 $die_w $die_h]]
            }
        }
        dict set lef_pins [$mterm getName] [list [$mterm getIoType] [lsort $shapes]]
    }
    set sides {}
    dict for {pin layout} $layout_pins {
        if {![dict exists $lef_pins $pin]} {
            fail "port $pin is not in the LEF"
            continue
        }
        lassign $layout direction shapes
        lassign [dict get $lef_pins $pin] lef_direction lef_shapes
        if {$direction ne $lef_direction} {
            fail "pin $pin is $lef_direction in the LEF, $direction in the layout"
        }
        if {$shapes ne $lef_shapes} {
            fail "pin $pin has shapes {$lef_shapes} in the LEF, {$shapes} in the layout"
        }
        foreach shape $shapes {
            set key "[lindex $shape 0] [join [lindex $shape end] +]"
            dict incr sides [expr {[lindex $shape end] eq "" ? "[lindex $shape 0] inside" : $key}]
        }
    }
    dict for {pin lef} $lef_pins {
        if {![dict exists $layout_pins $pin]} {
            fail "LEF pin $pin is no port of the layout"
        }
    }
    puts "check-views: [dict size $lef_pins] LEF pins, [dict size $layout_pins] layout ports; shapes by layer and side: $sides"

    # obstructions
    # Each layer's obstruction boxes are merged on the die's grid of their own edges, so that
    # the covered share is exact for any set of rectangles.
    set obstructions {}
    foreach box [$master getObstructions] {
        dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach layer {met1 met2 met3 met4} {
        set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
        set xs [list 0 $die_w]
        set ys [list 0 $die_h]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            lappend xs [expr {max(0, min($die_w, $x0))}] [expr {max(0, min($die_w, $x1))}]
            lappend ys [expr {max(0, min($die_h, $y0))}] [expr {max(0, min($die_h, $y1))}]
        }
        set xs [lsort -integer -unique $xs]
        set ys [lsort -integer -unique $ys]
        set covered 0
        for {set i 0} {$i < [llength $xs] - 1} {incr i} {
            for {set j 0} {$j < [llength $ys] - 1} {incr j} {
                set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
                set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
                        set covered [expr {$covered + wide([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
                        break
                    }
                }
            }
        }
        set share [expr {100.0 * $covered / (wide($die_w) * $die_h)}]
        puts [format "check-views: %s obstruction covers %.3f %% of the die in %d boxes" $layer $share [llength $boxes]]
        if {$covered != wide($die_w) * $die_h} {
            fail "$layer obstruction leaves [format %.3f [expr {100.0 - $share}]] % of the die open"
        }
    }

    # Liberty ports, supplies included, in the longest-path and the shortest-path Liberty of each mode
    set signal_ports [dict keys $layout_pins]
    set libraries {}
    foreach mode $modes {
        foreach corner $corners {
            lappend libraries [library $mode $corner] [library $mode $corner]_min
        }
    }
    foreach library $libraries {
        read_liberty $views/$library.lib
        set liberty_ports {}
        foreach port [get_lib_pins $library/$name/*] {
            if {![$port is_bus]} {
                lappend liberty_ports [get_name $port]
            }
        }
        set missing {}
        foreach pin $signal_ports {
            if {$pin ni $liberty_ports} { lappend missing $pin }
        }
        set extra {}
        foreach pin $liberty_ports {
            if {$pin ni $signal_ports} { lappend extra $pin }
        }
        puts "check-views: $library.lib has [llength $liberty_ports] ports"
        if {[llength $missing] || [llength $extra]} {
            fail "$library.lib lacks {$missing} and adds {$extra} against the layout's ports"
        }
    }
    finish "LEF"
    exit
}

# ---------------------------------------------------------------------------------------------
# Port slacks of one corner and mode
# Each port's slack is the worst of the paths that start or end there: port to register for
# inputs, register to port for outputs.
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
if {$mode ni $modes} {
    error "check_views.tcl: unknown CHECK_MODE $mode"
}
proc port_slacks {ports} {
    set table {}
    foreach port $ports {
        dict set table [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $table
}

proc data_ports {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    return $ports
}

# flat timing
# As sign-off times the block: the routed database flat with its SRAMs by their Liberty, the
# corner's SPEF, and the block's own SDC in the mode with propagated clocks.
if {$stage eq "flat"} {
    set sram_view [dict get {ss_100C_1v60 _slow.lib tt_025C_1v80 "" ff_n40C_1v95 _fast.lib} $corner]
    read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
        if {$sram_view eq ""} {
            read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
        } else {
            read_liberty $::env(VIEWS_DIR)/$sram$sram_view
        }
    }
    read_db $::env(CHECK_DB)
    set spef $views/${name}_$corner.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /

    # For the record only: the unused SRAM read port 0 and the tie cells drive nets without wires.
    sta::redirect_string_begin
    report_parasitic_annotation
    puts "check-views: [string trim [sta::redirect_string_end]]"
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    source [expr {[info exists ::env(DESIGN_SDC)] ? $::env(DESIGN_SDC) : "constraints/duffel_mpr.sdc"}]
    set_propagated_clock [all_clocks]
    set table [open $out/flat_${mode}_$corner.txt w]
    puts $table "# port, setup slack (ns), hold slack (ns): flat timing of $::env(CHECK_DB) at $corner, $mode"
    dict for {port slacks} [port_slacks [data_ports]] {
        puts $table "$port $slacks"
    }
    close $table
    puts "check-views: flat port slacks at $corner, $mode in $out/flat_${mode}_$corner.txt"
    exit
}

# model in a one-instance wrapper
# The chip top's view: the corner's Liberty of the mode as one cell, its longest-path arcs for
# max and its shortest-path arcs for min, and the mode's ports-only SDC at that corner. The clock ports
# have no driving cell, as in the views: flat timing's buf_4 on a clock port delays the launch
# register and the register that the port budgets count from alike, so it cancels there, and
# the model's arcs and the ports-only SDC's arrivals both leave it out. The wrapper is linked
# by OpenSTA alone, since OpenROAD links only on a technology.
if {$stage eq "model"} {
    set library [library $mode $corner]
    read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty -max $views/$library.lib
    read_liberty -min $views/${library}_min.lib
    set declarations {}
    set connections {}
    set names {}
    foreach port [get_lib_pins $library/$name/*] {
        if {[$port is_bus_bit]} continue
        set port_name [get_name $port]
        set range ""
        if {[$port is_bus]} {
            regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
        }
        lappend declarations "  [get_property $port direction] $range $port_name;"
        lappend connections ".$port_name\($port_name\)"
        lappend names $port_name
    }
    set wrapper [open $out/wrapper_${mode}_$corner.v w]
    puts $wrapper "module ${name}_wrapper ([join $names {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "  $name block ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $out/wrapper_${mode}_$corner.v
    link_design ${name}_wrapper
    source $views/${name}_${mode}_$corner.sdc
    set_propagated_clock [all_clocks]
    set model [port_slacks [data_ports]]

    # comparison
    set flat {}
    set table [open $out/flat_${mode}_$corner.txt]
    foreach line [split [read $table] \n] {
        if {[regexp {^(\S+) (\S+) (\S+)$} $line -> port setup hold]} {
            dict set flat $port [list $setup $hold]
        }
    }
    close $table
    set report [open $out/compare_${mode}_$corner.txt w]
    puts $report "# check, port, slack flat, model (ns), difference: $mode at $corner"
    foreach check {setup hold} {
        set index [expr {$check eq "setup" ? 0 : 1}]
        set worst_difference 0.0
        set worst_port ""
        set count 0
        foreach port [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $model]]]] {
            set flat_slack absent
            if {[dict exists $flat $port]} {
                set flat_slack [lindex [dict get $flat $port] $index]
            }
            set model_slack absent
            if {[dict exists $model $port]} {
                set model_slack [lindex [dict get $model $port] $index]
            }
            if {$flat_slack in {INF absent} && $model_slack in {INF absent}} continue
            if {$port in $not_compared} {
                puts $report "$check $port $flat_slack $model_slack not compared"
                puts "check-views: $mode $corner $check: $port not compared: flat $flat_slack ns, model $model_slack ns"
                continue
            }
            if {$flat_slack in {INF absent} || $model_slack in {INF absent}} {
                puts $report "$check $port $flat_slack $model_slack"
                fail "$port $check slack at $corner, $mode: flat $flat_slack, model $model_slack"
                continue
            }
            set difference [expr {$model_slack - $flat_slack}]
            puts $report [format "%s %s %.4f %.4f %+.4f" $check $port $flat_slack $model_slack $difference]
            incr count
            if {abs($difference) > abs($worst_difference)} {
                set worst_difference $difference
                set worst_port $port
            }
            if {abs($difference) > $tolerance} {
                fail [format "%s %s slack at %s, %s: flat %.4f ns, model %.4f ns, %+.4f ns" $port $check $corner $mode \
                          $flat_slack $model_slack $difference]
            }
        }
        # A mode in which no port is timed has nothing to hand over; that is a broken view or SDC.
        if {!$count} {
            fail "$check at $corner, $mode: no port compared"
        }
        puts [format "check-views: %s %s %s, %d ports compared, worst model minus flat %+.4f ns at %s (at most %.3f)" \
                  $mode $corner $check $count $worst_difference $worst_port $tolerance]
    }
    close $report
    finish "$mode Liberty at $corner"
    exit
}

error "check_views.tcl: unknown CHECK_STAGE $stage"
