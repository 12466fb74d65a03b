# Hold report of one corner and mode: worst hold paths by group, and the endpoints under 0.1 ns
set corner $::env(HOLD_CORNER)
set mode $::env(SIGNOFF_MODE)
set report_file $::env(HOLD_REPORT)

# Margin below which an endpoint is counted: the SRAM inputs' planned hold margin at tt and ff.
set margin 0.1
# Paths listed per group; the worst is also printed in full.
set listed 5

# corner
# The SRAMs have only a typical view: run-time copies at ss and ff, the kit's own at tt.
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_view [dict get {ss_100C_1v60 _slow.lib tt_025C_1v80 "" ff_n40C_1v95 _fast.lib} $corner]
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    if {$sram_view eq ""} {
        read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
    } else {
        read_liberty $::env(VIEWS_DIR)/$sram$sram_view
    }
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# parasitics
# A flat layout keeps slashes in its names, so the SPEF uses another divider.
set spef $::env(HOLD_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# constraints
# The block's SDC holds scan_mode and scan_en by case analysis for SIGNOFF_MODE.
set ::clock_tree_built 1
source [expr {[info exists ::env(DESIGN_SDC)] ? $::env(DESIGN_SDC) : "constraints/duffel_mpr.sdc"}]
set_propagated_clock [all_clocks]

# groups
# Registers, SRAM pins, scan data pins and lockup latches are found by their library cells.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}
set sram_inputs {}
set sram_outputs {}
set scan_pins {}
set lockup_inputs {}
set lockup_outputs {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set inst_name [$inst getName]
    # Scan flops are the cells with a scan data pin: sdf* and the enable flops sedf*.
    if {[string match sky130_sram_* $master]} {
        foreach pin [get_pins -of_objects [sta::find_instance $inst_name]] {
            set pin_name [get_property $pin lib_pin_name]
            if {[regexp {^(din0|addr0|addr1|wmask0|csb0|csb1|web0)} $pin_name]} {
                lappend sram_inputs $pin
            } elseif {[regexp {^dout[01]} $pin_name]} {
                lappend sram_outputs $pin
            }
        }
    } elseif {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend scan_pins [sta::find_pin $inst_name/SCD]
    } elseif {[string match scan_lockup_* $inst_name]} {
        lappend lockup_inputs [sta::find_pin $inst_name/D]
        lappend lockup_outputs [sta::find_pin $inst_name/Q]
    }
}
set scan_endpoints [concat $scan_pins $lockup_inputs]
set register_endpoints {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SCD" && ![string match scan_lockup_*/* [get_full_name $pin]]} {
        lappend register_endpoints $pin
    }
}

# Each group: a name, a note, and the path filter. Scan chains are their own group, so
# register to register leaves out the scan data pins and the lockup latches.
set groups [list \
    "register to register" "" [list -from [all_registers] -to $register_endpoints] \
    "inputs" "" [list -from $data_inputs] \
    "outputs" "" [list -to [all_outputs]] \
    "SRAM inputs" "estimate: typical-only SRAM model with 10 % derate" [list -to $sram_inputs] \
    "SRAM outputs" "estimate: typical-only SRAM model with 10 % derate" [list -through $sram_outputs] \
    "clk_ref to clk_smp" "" {} \
    "scan chains and lockups" "scan data pins of [llength $scan_pins] scan flops, [llength $lockup_inputs] lockup latches" \
        [list -to $scan_endpoints] \
    "from lockups" "lockup latch to the next chain segment" [list -through $lockup_outputs] \
]

# report
set commit [expr {[catch {exec git rev-parse --short HEAD} hash] ? "unknown" : $hash}]
set report [open $report_file w]
puts $report "Hold report, mode $mode, corner $corner"
puts $report "database $::env(HOLD_DB), SPEF $spef, SDC [expr {[info exists ::env(DESIGN_SDC)] ? $::env(DESIGN_SDC) : "constraints/duffel_mpr.sdc"}], commit $commit"
puts $report "slacks in ns, with the SDC's derates (5 %, SRAMs 10 %) and 0.05 ns hold uncertainty"
puts $report ""

sta::set_report_path_format full_clock_expanded
proc path_line {path_end} {
    format "%9.4f  %s -> %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

foreach {group note filter} $groups {
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    if {$group eq "clk_ref to clk_smp" && ("clk_ref" ni $clocks || "clk_smp" ni $clocks)} {
        puts $report "== $group: not timed in $mode, where every register runs on scan_clk"
        puts "worst $mode $corner $group: none in this mode"
        puts $report ""
        continue
    }
    if {$group eq "clk_ref to clk_smp"} {
        set filter [list -from [get_clocks clk_ref] -to [get_clocks clk_smp]]
    }
    # A search frees the path ends of the one before, so the count comes first.
    set under [llength [find_timing_paths -path_delay min {*}$filter -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]]
    set ends [find_timing_paths -path_delay min {*}$filter -group_path_count $listed -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange $ends 0 [expr {$listed - 1}]]
    puts $report "== $group[expr {$note eq "" ? "" : " ($note)"}]"
    if {![llength $ends]} {
        puts $report "no timed hold path"
        puts "worst $mode $corner $group: no timed hold path"
        puts $report ""
        continue
    }
    puts $report "endpoints under $margin ns: $under"
    foreach path_end $ends {
        puts $report [path_line [lindex $path_end 0]]
    }
    set worst [lindex $ends 0]
    puts [format "worst %s %s %s: %s%s" $mode $corner $group [string trim [path_line $worst]] [expr {$note eq "" ? "" : " ($note)"}]]
    close $report
    sta::redirect_file_append_begin $report_file
    sta::report_path_ends [list $worst]
    sta::redirect_file_end
    set report [open $report_file a]
    puts $report ""
}

# endpoints under the margin, all groups
set under [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
set negative 0
foreach path_end $under {
    if {[get_property $path_end slack] < 0} { incr negative }
}
puts $report "== all endpoints"
puts $report "endpoints under $margin ns: [llength $under], of which below zero: $negative"
puts $report [format "worst hold slack: %.4f ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $report
puts [format "endpoints %s %s: %d under %.1f ns, %d below zero, worst %.4f ns" $mode $corner [llength $under] $margin \
          $negative [expr {[sta::worst_slack_cmd min] * 1e9}]]
