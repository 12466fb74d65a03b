# Hold buffer and delay cell share of standard-cell area, and the worst hold at tt; exits 1 at the limit.

# limit
# The specification's limit: hold buffers and delay cells under 8 % of standard-cell area.
set share_limit [expr {[info exists ::env(HOLD_SHARE_LIMIT)] ? $::env(HOLD_SHARE_LIMIT) : 8.0}]

# corner
# Hold is reported at tt_025C_1v80, where the SRAMs' typical view is their own.
set corner tt_025C_1v80
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_db $::env(REPORT_DB)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
source [file dirname [info script]]/../flow/settings.tcl

# parasitics
# Extracted SPEF where a folder of them is given (CORNER.spef), else the placement estimate.
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    set spef $::env(SPEF_DIR)/$corner.spef
    # A flat layout keeps slashes in its names, so the SPEF may use another divider.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set parasitics "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# mode
# The SDC holds scan_mode and scan_en by case analysis for SIGNOFF_MODE func or shift.
set mode $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
source [expr {[info exists ::env(DESIGN_SDC)] ? $::env(DESIGN_SDC) : "constraints/duffel_mpr.sdc"}]
set_propagated_clock [all_clocks]

# area share
# Standard cells are every cell but macros, tap and fill cells. Hold cells are
# the kit's delay cells and the buffers that hold repair names hold*.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {__dly(gate|metal)} [$master getName]] || [regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set share [expr {100.0 * $hold_area / $cell_area}]

# report
puts "database $::env(REPORT_DB), parasitics $parasitics"
puts [format "hold cells: %d, %.1f um2 of %.1f um2 standard-cell area, %.2f %%" $hold_count $hold_area $cell_area $share]
puts [format "hold at %s in %s: worst %.3f ns, total %.3f ns, %d endpoints below zero" $corner $mode \
          [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] \
          [sta::endpoint_violation_count min]]
if {$share >= $share_limit} {
    puts [format "hold share: %.2f %% is at or over the %g %% limit" $share $share_limit]
    exit 1
}
puts [format "hold share: %.2f %% is under the %g %% limit" $share $share_limit]
