# Duffel-MPR constraints for writing the hand-off timing views: the block's SDC without driving cells on clock ports

# write_timing_model counts a port's driving cell into every arc of the model. A clock port's
# driver would be counted again by the chip top, which drives its clocks itself. The data
# inputs keep the block's buf_4, so that each input constraint holds the delay and slew of
# the port net as the block's budget assumes it.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  ::views_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

source [file join [file dirname [info script]] duffel_mpr.sdc]

rename ::set_driving_cell ""
rename ::views_set_driving_cell ::set_driving_cell
