# Area figures of a database for the utilization report and the floorplan check

# Area in um2 of one database: core, macros, halos, taps, other standard cells.
# Halos are the hard placement blockages less the macros that they surround.
proc area_figures {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set figures [dict create core [expr {[$core dx] * [$core dy] / $dbu / $dbu}] macros 0.0 taps 0.0 cells 0.0 blocked 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set figures macros [expr {[dict get $figures macros] + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict set figures taps [expr {[dict get $figures taps] + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
      dict set figures cells [expr {[dict get $figures cells] + $area}]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    dict set figures blocked [expr {[dict get $figures blocked] + [$box getDX] * [$box getDY] / $dbu / $dbu}]
  }
  dict set figures halos [expr {[dict get $figures blocked] - [dict get $figures macros]}]
  odb::dbDatabase_destroy $db
  return $figures
}
