# Port buffers that buffer_ports leaves out (specification, interface section: every switching
# port meets a buffer). buffer_ports skips an input under case analysis, and scan_clk is one
# in func mode, so it gets its buffer here. Sourced after buffer_ports in placement and in the
# ECO round; a port that already meets a buffer is left as it is.
proc buffer_skipped_ports {cell ports} {
  set block [ord::get_db_block]
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] == 1} {
      set liberty [sta::find_liberty_cell [[[[lindex $loads 0] getInst] getMaster] getName]]
      if {$liberty ne "NULL" && [$liberty is_buffer]} continue
    }
    # The buffer stands at the pin, as buffer_ports puts its own.
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
      -buffer_name ${port}_port_buffer -net_name ${port}_port
    puts "port buffer: $port ([llength $loads] loads)"
  }
}
