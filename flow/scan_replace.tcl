# Scan replacement after the floorplan: every flip-flop becomes its sky130_fd_sc_hd scan twin.

# Settings
# The enable port drives SCE on every scan flop. SCD stays on the flop's own Q
# until flow/scan_stitch.tcl builds the chains after global placement.
if {![info exists ::scan_enable_port]} {
  set ::scan_enable_port scan_en
}
set ::scan_library_prefix sky130_fd_sc_hd__

# Twin of each flop master
# dfxtp_2 becomes sdfxtp_2 and edfxtp_1 becomes sedfxtp_1. A drive that has
# no twin takes the nearest twin drive above it, else the strongest.
proc scan_twin_master {db master_name} {
  set prefix $::scan_library_prefix
  if {![regexp "^${prefix}(e?df\[a-z\]+)_(\[0-9\]+)\$" $master_name -> base drive]} {
    return ""
  }
  set twin_base [expr {[string match "edf*" $base] ? "se[string range $base 1 end]" : "s$base"}]
  set master [$db findMaster ${prefix}${twin_base}_$drive]
  if {$master ne "NULL"} {
    return $master
  }
  set drives {}
  foreach library [$db getLibs] {
    foreach candidate [$library getMasters] {
      if {[regexp "^${prefix}${twin_base}_(\[0-9\]+)\$" [$candidate getName] -> twin_drive]} {
        lappend drives $twin_drive
      }
    }
  }
  if {$drives eq ""} {
    return NULL
  }
  set drives [lsort -integer $drives]
  set chosen [lindex $drives end]
  foreach twin_drive $drives {
    if {$twin_drive >= $drive} {
      set chosen $twin_drive
      break
    }
  }
  return [$db findMaster ${prefix}${twin_base}_$chosen]
}

# The stage runs in a procedure so that its variables stay out of the sourcing stage's scope.
proc scan_replace_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Scan enable net
  set scan_enable_bterm [$block findBTerm $::scan_enable_port]
  if {$scan_enable_bterm eq "NULL"} {
    error "scan_replace: port $::scan_enable_port is missing"
  }
  set scan_enable_net [$scan_enable_bterm getNet]
  if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block $::scan_enable_port]
    $scan_enable_bterm connect $scan_enable_net
  }

  # Flops to replace
  set scan_flops {}
  foreach inst [$block getInsts] {
    set twin [scan_twin_master $db [[$inst getMaster] getName]]
    if {$twin ne ""} {
      lappend scan_flops [list $inst $twin]
    }
  }

  # Replacement
  # dbInst swapMaster refuses masters with more pins, so each flop is rebuilt
  # under its own name and module with every connection it had.
  array unset scan_replaced
  set scan_missing 0
  set scan_resized 0
  foreach entry $scan_flops {
    lassign $entry inst twin
    set old_master [[$inst getMaster] getName]
    if {$twin eq "NULL"} {
      puts "scan_replace: no scan twin for $old_master ([$inst getName])"
      incr scan_missing
      continue
    }
    set name [$inst getName]
    set module [$inst getModule]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      lappend connections [list [[$iterm getMTerm] getName] [$iterm getNet] [$iterm getModNet]]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name 0 $module]
    $scan_inst setOrient $orient
    $scan_inst setLocation [lindex $location 0] [lindex $location 1]
    $scan_inst setPlacementStatus $status
    foreach connection $connections {
      lassign $connection pin net modnet
      set iterm [$scan_inst findITerm $pin]
      if {$net ne "NULL"} {
        $iterm connect $net
      }
      if {$modnet ne "NULL"} {
        $iterm connect $modnet
      }
    }

    # Provisional scan inputs
    [$scan_inst findITerm SCE] connect $scan_enable_net
    set q_iterm [$scan_inst findITerm Q]
    set q_net [$q_iterm getNet]
    if {$q_net eq "NULL"} {
      set q_net [odb::dbNet_create $block "${name}_scan_q"]
      $q_iterm connect $q_net
    }
    [$scan_inst findITerm SCD] connect $q_net

    set key "$old_master -> [$twin getName]"
    if {![info exists scan_replaced($key)]} {
      set scan_replaced($key) 0
    }
    incr scan_replaced($key)
    if {![string equal [regsub {^.*_} $old_master ""] [regsub {^.*_} [$twin getName] ""]]} {
      incr scan_resized
    }
  }

  # Counts
  set scan_total 0
  foreach key [lsort [array names scan_replaced]] {
    puts [format "scan_replace: %6d  %s" $scan_replaced($key) $key]
    incr scan_total $scan_replaced($key)
  }
  set scan_present 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst getMaster] findMTerm SCE] ne "NULL"} {
      incr scan_present
    }
  }
  puts "scan_replace: $scan_total flops replaced, $scan_resized at another drive, $scan_missing without a twin"
  puts "scan_replace: $scan_present scan flops in the design, SCE on $::scan_enable_port"
  if {$scan_missing > 0} {
    error "scan_replace: $scan_missing flops have no scan twin"
  }
}

scan_replace_flops
