# Starting utilization and standard-cell density, as the specification's measurement definitions say

source [file join [file dirname [info script]] area_figures.tcl]

proc report {label path} {
  set f [area_figures $path]
  dict with f {
    set starting [expr {100.0 * ($cells + $taps + $macros) / $core}]
    set density [expr {100.0 * ($cells + $taps) / ($core - $macros - $halos)}]
  }
  puts [format "utilization: %-22s starting utilization %6.2f %%  standard-cell density %6.2f %%" $label $starting $density]
  puts [format "utilization: %-22s core %.0f  macros %.0f  halos %.0f  taps %.0f  cells %.0f um2" $label \
    [dict get $f core] [dict get $f macros] [dict get $f halos] [dict get $f taps] [dict get $f cells]]
}

# Starting utilization is read after global placement (scan flops in, before the tree and
# repair); the placed database after repair is shown beside it.
set flow_dir $::env(FLOW_DIR)
report "after global placement" $flow_dir/3_1_place_gp.odb
report "after repair" $flow_dir/3_place.odb
