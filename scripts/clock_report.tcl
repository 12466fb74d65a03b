# Clock insertion delay and skew per domain and corner; exits 1 over the specification's limits.

# limits
# The specification's limits: 3.5 ns insertion delay and 0.6 ns skew per
# domain at every corner, and 0.6 ns between clk_ref launch and clk_smp
# capture registers on crossings.
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.5}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set crossings {{clk_ref clk_smp}}

# corners
# The SRAMs have only a typical view: run-time copies at ss and ff, the kit's own at tt.
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set views_dir $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
}
foreach sram $srams {
    read_liberty -corner ss_100C_1v60 $views_dir/${sram}_slow.lib
    read_liberty -corner tt_025C_1v80 $sram_lib_dir/${sram}_TT_1p8V_25C.lib
    read_liberty -corner ff_n40C_1v95 $views_dir/${sram}_fast.lib
}
read_db $::env(REPORT_DB)
source [file dirname [info script]]/../flow/settings.tcl

# parasitics
# Extracted SPEF per corner where a folder of them is given (CORNER.spef),
# else the placement estimate.
# A flat layout keeps slashes in its names, so a SPEF may use another divider.
proc read_parasitics {corner file} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef -corner $corner $file
    sta::set_path_divider /
}

if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    foreach corner $corners { read_parasitics $corner $::env(SPEF_DIR)/$corner.spef }
    set parasitics "extracted ($::env(SPEF_DIR))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set ::clock_tree_built 1
source [expr {[info exists ::env(DESIGN_SDC)] ? $::env(DESIGN_SDC) : "constraints/duffel_mpr.sdc"}]
set_propagated_clock [all_clocks]

# Late insertion delay of each register and macro clock pin, in ns, on the
# clock edge that the pin acts on, and its slew there. The kit names a clock
# pin that acts on the falling edge with _N (the dlxtn lockup latches' GATE_N
# opens them on the falling edge): such a pin is timed on the falling source
# edge, counted from that edge.
proc latencies {clock corner} {
    sta::worst_slack_cmd max
    set found {}
    set scene [sta::find_scene $corner]
    set fall_time [expr {[lindex [[get_clocks $clock] waveform] 1] * 1e9}]
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        if {[string match *_N [get_property $pin lib_pin_name]]} {
            lassign [list fall v $fall_time] edge mark start
        } else {
            lassign [list rise {\^} 0.0] edge mark start
        }
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $corner \\S+ $clock $mark \\(clock" [$path tag]]} {
                set slew [$vertex slew_scenes_string $edge $scene max 0 4]
                dict set found [get_full_name $pin] [list [expr {[$path arrival] * 1e9 - $start}] $slew $edge]
            }
        }
        $paths finish
    }
    return $found
}

# {launch capture} clock pins of every path between two clocks. A propagated
# path holds the clock network too, so the launch pin is the first register
# clock pin from its start.
proc crossing_pairs {from to launch_pins} {
    set pairs {}
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                     -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
        # The flow's constraints leave scan_en free, so chain links between domains show up as
        # crossings. They run only in shift, where every register is on scan_clk: a path to a
        # scan data input (SCD) or to a lockup latch is no crossing.
        set end_pin [$end pin]
        if {[get_property $end_pin lib_pin_name] eq "SCD"} continue
        if {[string match *__dlxtn_* [get_property [get_cells -of_objects $end_pin] ref_name]]} continue
        set launch ""
        foreach pin [lreverse [[$end path] pins]] {
            if {[dict exists $launch_pins [get_full_name $pin]]} { set launch [get_full_name $pin]; break }
        }
        # A path that a lockup latch starts may hold no clock pin: its launch pin is then
        # the start instance's own clock pin.
        if {$launch eq ""} {
            set start [get_full_name [get_property $end startpoint]]
            set instance [string range $start 0 [expr {[string last / $start] - 1}]]
            foreach candidate [dict keys $launch_pins] {
                if {[string range $candidate 0 [expr {[string last / $candidate] - 1}]] eq $instance} { set launch $candidate }
            }
        }
        if {$launch eq ""} { error "clock report: no $from clock pin launches the path to [get_full_name [$end pin]]" }
        set capture [get_full_name [[$end target_clk_path] pin]]
        lappend pairs [list $launch $capture]
    }
    return [lsort -unique $pairs]
}

# report
puts "database $::env(REPORT_DB), parasitics $parasitics"
puts [format "%-10s %-14s %6s %8s %8s %8s %8s %9s" clock corner sinks mean_ns max_ns min_ns skew_ns slew_ns]
set failures {}
foreach corner $corners {
    set table {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins [latencies $name $corner]
        dict set table $name [dict map {pin value} $pins { lindex $value 0 }]
        set values [dict values [dict get $table $name]]
        set slews [lmap value [dict values $pins] { lindex $value 1 }]
        if {![llength $values]} {
            lappend failures "$name reaches no register at $corner"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set latest [tcl::mathfunc::max {*}$values]
        set earliest [tcl::mathfunc::min {*}$values]
        set skew [expr {$latest - $earliest}]
        puts [format "%-10s %-14s %6d %8.3f %8.3f %8.3f %8.3f %9.3f" $name $corner [llength $values] $mean $latest $earliest $skew \
                  [tcl::mathfunc::max {*}$slews]]
        set falling [lmap value [dict values $pins] { if {[lindex $value 2] ne "fall"} continue; lindex $value 0 }]
        if {[llength $falling]} {
            set rising [lmap value [dict values $pins] { if {[lindex $value 2] ne "rise"} continue; lindex $value 0 }]
            puts [format "%-10s %-14s falling-edge sinks %d, latest %.3f ns; rising-edge sinks latest %.3f ns" $name $corner \
                      [llength $falling] [tcl::mathfunc::max {*}$falling] [tcl::mathfunc::max {*}$rising]]
        }
        if {$latest > $insertion_limit} { lappend failures "$name insertion delay $latest ns at $corner" }
        if {$skew > $skew_limit} { lappend failures "$name skew $skew ns at $corner" }
    }
    foreach crossing $crossings {
        lassign $crossing from to
        set worst 0.0
        set pairs [crossing_pairs $from $to [dict get $table $from]]
        foreach pair $pairs {
            lassign $pair launch capture
            set difference [expr {abs([dict get $table $to $capture] - [dict get $table $from $launch])}]
            set worst [expr {max($worst, $difference)}]
        }
        puts [format "crossing %s to %s at %s: %d pairs, worst skew %.3f ns" $from $to $corner [llength $pairs] $worst]
        if {$worst > $skew_limit} { lappend failures "$from to $to crossing skew $worst ns at $corner" }
    }
}

# verdict
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "clock report: [llength $failures] over the limits ($insertion_limit ns insertion, $skew_limit ns skew)"
    exit 1
}
puts "clock report: within $insertion_limit ns insertion and $skew_limit ns skew"
