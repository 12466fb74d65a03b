# Hand-off views of one corner and mode: SPEF, Liberty and ports-only SDC, and once the LEF abstract and netlist
# Each corner runs in a session of its own: with several corners loaded, the fast view would
# get the slow corner's clock-to-output and hide hold misses at the chip top.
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
puts $port_sdc "# input constraints of the func Liberty include the budget's sky130_fd_sc_hd__buf_4 at each input."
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

if {$mode ne "func"} {
    exit
}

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
set nominal_model $views/${name}_$corner.nominal.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $nominal_model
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
set model_out [open $views/${name}_$corner.lib w]
set pin ""
set kind ""
set patched 0
foreach line $model {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set kind ""
    } elseif {[regexp {timing_type : ([a-z_]+);} $line -> kind]} {
    } elseif {[regexp {^(setup|recovery|hold|removal)_} $kind -> check] && [dict exists $share $pin]
              && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
        # setup and recovery take the setup share, hold and removal the hold share
        set add [lindex [dict get $share $pin] [expr {$check in {setup recovery} ? 0 : 1}]]
        set line [format "%s%.5f%s" $head [expr {$value + $add}] $tail]
        incr patched
    }
    puts $model_out $line
}
close $model_out
file delete $nominal_model
puts "views: Liberty ${name}_$corner.lib, $patched input constraints with their derate share"
foreach port_name [lsort -dictionary [dict keys $share]] {
    lassign [dict get $share $port_name] setup_share hold_share
    puts [format "views: derate share %-20s setup %.4f ns, hold %.4f ns" $port_name $setup_share $hold_share]
}

# abstract and netlist, once
# Every layer that the block uses becomes one obstruction over the whole die, met1 to met5,
# with the pins on its edges and the supply pins on met5.
if {[info exists ::env(VIEW_ONCE)] && $::env(VIEW_ONCE)} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
    write_verilog $views/$name.v
    puts "views: $name.lef and $name.v"
}
