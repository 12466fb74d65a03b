# Hand-off views of one corner and mode: Libertys of the longest and the shortest paths, ports-only SDC; the func session also the SPEF, and once the LEF abstract and netlist
# Each corner and mode runs in a session of its own: with several corners loaded, the fast view
# would get the slow corner's clock-to-output and hide hold misses at the chip top, and each
# mode's Liberty holds the timing under that mode's case analysis only.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_OUT)
file mkdir $views
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# corner
# The SRAMs have only a typical view: run-time copies at ss and ff, the kit's own at tt.
set sram_view [dict get {ss_100C_1v60 _slow.lib tt_025C_1v80 "" ff_n40C_1v95 _fast.lib} $corner]
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    if {$sram_view eq ""} {
        read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
    } else {
        read_liberty $::env(VIEWS_DIR)/$sram$sram_view
    }
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set name [$block getName]
puts "views: $name from $::env(VIEW_DB), $mode at $corner"

# Liberty names
# The func Libertys keep the plain names that the chip top already reads; the shift ones carry
# the mode, as the ports-only SDCs do.
set library [expr {$mode eq "func" ? "${name}_$corner" : "${name}_${mode}_$corner"}]

# parasitics
# The func session writes the corner's SPEF and the shift session reads it. The SPEF is
# extracted with the kit's rules for the corner (max RC at ss, nominal at tt, min at ff), or
# copied from SPEF_DIR/CORNER.spef where that is given. The rules hold no via resistance, so
# each cut gets the kit's ohms first.
set spef $views/${name}_$corner.spef
if {$mode eq "func"} {
    if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
        file copy -force $::env(SPEF_DIR)/$corner.spef $spef
        puts "views: SPEF copied from $::env(SPEF_DIR)/$corner.spef"
    } else {
        set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
        foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
        write_spef $spef
        puts "views: SPEF extracted with rules.openrcx.sky130A.$rc.calibre"
    }
}
# A copied SPEF may name its divider differently (sign-off writes "|"), so the file's own is used.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# constraints
# The clocks stay ideal while the SDC is read, so that every port budget is written against
# its clock alone; the registers' clock arrival is added below, per corner.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 0
source [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "constraints/duffel_mpr_views.sdc"}]
set ideal_sdc $views/${name}_${mode}_$corner.ideal.sdc
write_sdc -no_timestamp $ideal_sdc

# output load
# write_timing_model tabulates each clock-to-output arc over the load that it puts on the
# port, on top of the load already set there, so the SDC's 10 fF would be in every arc and the
# chip top would add its own load again (42 ps at ss on m_axis_tdata[14]). The ports-only SDC
# above keeps the load. It comes off before anything is timed: once a net's delays are
# calculated, a load taken off the port later stays in the model's arcs.
set_load 0 [all_outputs]
set_propagated_clock [all_clocks]

# clock arrival
# A budget counts from the clock arrival at the register nearest the mean, as the block's SDC
# takes it: its early arrival for -min delays and its late arrival for -max delays.
set arrival {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set reference [lindex [at_mean_arrival $clock_name] end]
    set vertex [lindex [$reference vertices] 0]
    foreach side {min max} {
        set times [dict values [dict filter [::clock_arrival::edges $vertex rise $side] key [list $clock_name *]]]
        dict set arrival $clock_name $side [expr {[tcl::mathfunc::$side {*}$times] * 1e9}]
    }
    puts [format "views: %s arrival at %s, early %.4f ns, late %.4f ns" $clock_name \
              [get_full_name $reference] [dict get $arrival $clock_name min] [dict get $arrival $clock_name max]]
}

# ports-only SDC
# The chip top sees only the ports: each port delay gets the clock arrival at this corner,
# and the derates on the SRAM library cells, which the top cannot name, are left out. The
# driving cells are left out too: the model's input constraints hold the data inputs' buf_4,
# and the top drives its clocks itself (constraints/duffel_mpr_views.sdc).
set source_file [open $ideal_sdc]
set lines [split [read $source_file] \n]
close $source_file
set port_sdc [open $views/${name}_${mode}_$corner.sdc w]
puts $port_sdc "# $name ports-only constraints, mode $mode, corner $corner"
puts $port_sdc "# Written by flow/views.tcl from the block's SDC on $::env(VIEW_DB). Each port delay is the"
puts $port_sdc "# budget plus the block's register clock arrival at this corner (ns, early/late). The"
puts $port_sdc "# input constraints of the $mode Liberty include the budget's sky130_fd_sc_hd__buf_4 at each input."
puts $port_sdc "# The Liberty $library.lib holds the longest clock-to-output paths and is read with"
puts $port_sdc "# read_liberty -max, ${library}_min.lib the shortest and is read with -min."
dict for {clock_name sides} $arrival {
    puts $port_sdc [format "#   %s %.4f/%.4f" $clock_name [dict get $sides min] [dict get $sides max]]
}
foreach line $lines {
    if {[regexp {^set_driving_cell|get_lib_cells} $line]} continue
    if {[regexp {get_(pins|cells|nets)} $line]} {
        error "views: ports-only SDC would name an inner object: $line"
    }
    if {[regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-(min|max) (.*)$} $line \
             -> command kind value clock_name middle side rest]} {
        set offset [dict get $arrival $clock_name $side]
        set value [expr {$kind eq "input" ? $value + $offset : $value - $offset}]
        set line [format "%s %.4f -clock \[get_clocks {%s}\] %s-%s %s" $command $value $clock_name $middle $side $rest]
    }
    puts $port_sdc $line
}
close $port_sdc
file delete $ideal_sdc

# Liberty
# write_timing_model leaves out set_timing_derate, so the input constraints come out without
# the 5 % on-chip variation of the block's clock tree and input paths. Each input's setup and
# hold constraint gets that share, the slack it costs on the flat layout at this corner. The
# output arcs stay nominal and take the chip top's derate like any cell arc.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set input_ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend input_ports $port
    }
}
set derated {}
foreach port $input_ports {
    dict set derated [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
}

set nominal_model $views/$library.nominal.lib
write_timing_model -library_name $library -cell_name $name $nominal_model
unset_timing_derate
set share {}
foreach port $input_ports {
    set port_name [get_full_name $port]
    lassign [dict get $derated $port_name] setup_derated hold_derated
    set setup_share 0.0
    set hold_share 0.0
    if {$setup_derated ne "INF"} {
        set setup_share [expr {[get_property $port slack_max] - $setup_derated}]
    }
    if {$hold_derated ne "INF"} {
        set hold_share [expr {[get_property $port slack_min] - $hold_derated}]
    }
    dict set share $port_name [list $setup_share $hold_share]
}

set model_file [open $nominal_model]
set model [split [read $model_file] \n]
close $model_file
file delete $nominal_model

# clock-to-output tables of the model
# {pin {related_pin timing_type} {table {index values}}}, with the line number of each values.
set arcs {}
set pin ""
set kind ""
set related ""
set table ""
set number 0
foreach line $model {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set kind ""
        set related ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : ([a-z_]+);} $line -> kind]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$kind in {rising_edge falling_edge} && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
        dict set arcs $pin [list $related $kind] $table index [split [string map {" " ""} $index] ,]
    } elseif {$kind in {rising_edge falling_edge} && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
        dict set arcs $pin [list $related $kind] $table values [split $values ,]
        dict set arcs $pin [list $related $kind] $table line $number
    }
    incr number
}

# shortest paths
# write_timing_model writes one arc per output and clock, from the longest path, and an output
# with two launch registers then has the hold of the slower one (s_axis_tready: 0.28 ns at tt).
# The min Liberty has the shortest path's arcs instead: each table is the longest path's less
# the difference between the longest and the shortest path at that load on this layout, so
# that both follow write_timing_model's own load points. The chip top reads it with
# read_liberty -min.
set clock_of {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict lappend clock_of [get_full_name $source] [get_name $clock]
    }
}
proc time_ns {seconds} { return [expr {$seconds * 1e9}] }
set patches {}
set delay_lines {}
set unconstrained {}
set points 0
dict for {pin groups} $arcs {
    dict for {key tables} $groups {
        set points [expr {max($points, [llength [dict get $tables cell_rise index]])}]
    }
}
for {set point 0} {$point < $points} {incr point} {
    dict for {pin groups} $arcs {
        set loads {}
        dict for {key tables} $groups {
            dict for {table fields} $tables {
                lappend loads [lindex [dict get $fields index] $point]
            }
        }
        if {[llength [lsort -unique -real $loads]] != 1} {
            error "views: $pin has clock-to-output tables over different loads: [lsort -unique -real $loads]"
        }
        set_load -pin_load [lindex $loads 0] [get_ports $pin]
    }
    dict for {pin groups} $arcs {
        dict for {key tables} $groups {
            lassign $key related kind
            set launch [expr {$kind eq "rising_edge" ? "-rise_from" : "-fall_from"}]
            foreach edge {rise fall} {
                set ends {}
                foreach side {max min} {
                    set found [find_timing_paths -path_delay $side $launch [get_clocks [dict get $clock_of $related]] \
                                   -${edge}_to [get_ports $pin]]
                    # A port path between asynchronous clocks has no hold check (set_false_path -hold),
                    # so its shortest path is found among the unconstrained ones. The chip top keeps
                    # that exception from the ports-only SDC.
                    if {![llength $found] && $side eq "min"} {
                        set found [find_timing_paths -unconstrained -path_delay $side $launch \
                                       [get_clocks [dict get $clock_of $related]] -${edge}_to [get_ports $pin]]
                        dict set unconstrained "$pin from $related ($kind)" 1
                    }
                    if {![llength $found]} {
                        error "views: no $side path from $related ($kind) to $pin ($edge)"
                    }
                    set path_end [lindex $found 0]
                    dict set ends $side [list [time_ns [$path_end data_arrival_time]] \
                                             [time_ns [[$path_end vertex] slew $edge $side]]]
                }
                lassign [dict get $ends max] max_arrival max_slew
                lassign [dict get $ends min] min_arrival min_slew
                set delay_line [dict get $tables cell_$edge line]
                set slew_line [dict get $tables ${edge}_transition line]
                dict lappend patches $delay_line [expr {$max_arrival - $min_arrival}]
                dict set delay_lines $delay_line 1
                dict lappend patches $slew_line [expr {$max_slew - $min_slew}]
            }
        }
    }
}
set_load -pin_load 0 [all_outputs]
foreach arc [dict keys $unconstrained] {
    puts "views: $arc has no hold check; its shortest path is taken unconstrained"
}

# Libertys
# Both get the input constraints with their derate share; the min Liberty also gets the
# shortest path's clock-to-output arcs. Setup and recovery take the setup share, hold and
# removal the hold share.
foreach {suffix shortest} {"" 0 _min 1} {
    set model_out [open $views/$library$suffix.lib w]
    set pin ""
    set kind ""
    set patched 0
    set number 0
    set largest 0.0
    foreach line $model {
        if {[regexp {^library \(} $line]} {
            set line "library ($library$suffix) \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set kind ""
        } elseif {[regexp {timing_type : ([a-z_]+);} $line -> kind]} {
        } elseif {[regexp {^(setup|recovery|hold|removal)_} $kind -> check] && [dict exists $share $pin]
                  && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
            set add [lindex [dict get $share $pin] [expr {$check in {setup recovery} ? 0 : 1}]]
            set line [format "%s%.5f%s" $head [expr {$value + $add}] $tail]
            incr patched
        } elseif {$shortest && [dict exists $patches $number]} {
            regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail
            set shorter {}
            foreach value [split $values ,] less [dict get $patches $number] {
                lappend shorter [format %.5f [expr {$value - $less}]]
                if {[dict exists $delay_lines $number]} {
                    set largest [expr {max($largest, $less)}]
                }
            }
            set line "$head[join $shorter ,]$tail"
        }
        puts $model_out $line
        incr number
    }
    close $model_out
    puts [format "views: Liberty %s, %d input constraints with their derate share%s" $library$suffix.lib $patched \
              [expr {$shortest ? [format ", clock-to-output arcs of the shortest paths, at most %.4f ns below the longest" $largest] : ""}]]
}
foreach port_name [lsort -dictionary [dict keys $share]] {
    lassign [dict get $share $port_name] setup_share hold_share
    puts [format "views: derate share %-20s setup %.4f ns, hold %.4f ns" $port_name $setup_share $hold_share]
}
dict for {pin groups} $arcs {
    dict for {key tables} $groups {
        foreach edge {rise fall} {
            set less [dict get $patches [dict get $tables cell_$edge line]]
            puts [format "views: shortest path %-20s %s %s %s, %.4f to %.4f ns below the longest" $pin {*}$key $edge \
                      [tcl::mathfunc::min {*}$less] [tcl::mathfunc::max {*}$less]]
        }
    }
}

# abstract and netlist, once
# Every layer that the block uses becomes one obstruction over the whole die, met1 to met5,
# with the pins on its edges and the supply pins on met5.
if {[info exists ::env(VIEW_ONCE)] && $::env(VIEW_ONCE)} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
    write_verilog $views/$name.v
    puts "views: $name.lef and $name.v"
}
