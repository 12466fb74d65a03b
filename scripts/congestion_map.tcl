# Congestion map of the global route: routed usage and routing capacity of each signal layer in
# every global-routing cell, as CSV, counted as the router counts its own totals. It shows the
# channels of Design review, First round, R9.

# inputs
# MAP_DB is the database (default: the global route's), MAP_CSV the map written.
set flow_dir $::env(FLOW_DIR)
set database [expr {[info exists ::env(MAP_DB)] ? $::env(MAP_DB) : "$flow_dir/5_1_grt.odb"}]
set csv_file [expr {[info exists ::env(MAP_CSV)] ? $::env(MAP_CSV) : "$flow_dir/reports/congestion_tracks.csv"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "congestion_map: $database holds no global-routing grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set columns [llength $xs]
set rows [llength $ys]

# Signal layers of the flow (settings.tcl), with their preferred direction
set layers {met1 met2 met3 met4}
foreach name $layers {
    set layer($name) [$tech findLayer $name]
    set horizontal($name) [expr {[$layer($name) getDirection] eq "HORIZONTAL"}]
}

# usage
# The router counts one track on a cell edge for every net whose route crosses that edge. A
# guide holds one route segment on one layer, so a horizontal guide over cells i0 to i1 crosses
# the east edges of cells i0 to i1-1. The database grid files each edge under the cell west
# (horizontal layers) or south (vertical layers) of it, and so does this map.
# A net with a non-default rule takes more than one track per edge, which this count does not
# model, so such a net stops the script rather than lower the figures.
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net_guides [$net getGuides]
    if {![llength $net_guides]} continue
    if {[$net getNonDefaultRule] ni {NULL {}}} {
        error "congestion_map: net [$net getName] has a non-default rule"
    }
    foreach guide $net_guides {
        set name [[$guide getLayer] getName]
        if {![info exists horizontal($name)]} continue
        incr guides
        set box [$guide getBox]
        set i0 [lsearch -bisect -integer $xs [$box xMin]]
        set i1 [lsearch -bisect -integer $xs [expr {[$box xMax] - 1}]]
        set j0 [lsearch -bisect -integer $ys [$box yMin]]
        set j1 [lsearch -bisect -integer $ys [expr {[$box yMax] - 1}]]
        if {$horizontal($name)} {
            for {set j $j0} {$j <= $j1} {incr j} {
                for {set i $i0} {$i < $i1} {incr i} { incr usage($name,$i,$j) }
            }
        } else {
            for {set i $i0} {$i <= $i1} {incr i} {
                for {set j $j0} {$j < $j1} {incr j} { incr usage($name,$i,$j) }
            }
        }
    }
}
if {!$guides} {
    error "congestion_map: $database holds no route guides on [join $layers {, }]"
}

# capacity
# The grid's own figures are not the router's: its capacity is the raw track count of the cell,
# and its usage is the routed usage plus every track that the router removed before routing
# (macro and power-strap obstructions, pin blockages and the layer adjustments of the global
# route stage). The tracks left for routing, which the router's report sums as its resources,
# are therefore raw capacity - grid usage + routed usage.
# The map is written beside its final name and renamed only once it is consistent.
set map [open $csv_file.partial w]
puts $map "x_um,y_um,[join [lmap name $layers { string cat ${name}_usage , ${name}_capacity }] ,]"
set inconsistent 0
foreach name $layers {
    set total_usage($name) 0
    set total_capacity($name) 0
}
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set row [list [format %.2f [expr {[lindex $xs $i] / double($dbu)}]] \
                     [format %.2f [expr {[lindex $ys $j] / double($dbu)}]]]
        foreach name $layers {
            set routed [expr {[info exists usage($name,$i,$j)] ? $usage($name,$i,$j) : 0}]
            set raw [expr {int([$grid getCapacity $layer($name) $i $j])}]
            set removed [expr {int([$grid getUsage $layer($name) $i $j]) - $routed}]
            set capacity [expr {$raw - $removed}]
            # The router has no edge east of the last column (horizontal layers) or north of
            # the last row (vertical layers), but the grid files raw tracks there.
            if {$horizontal($name) ? $i == $columns - 1 : $j == $rows - 1} {
                set capacity 0
            }
            # A guide that the grid does not count shows as a negative removal.
            if {$removed < 0 || $capacity < 0} { incr inconsistent }
            lappend row $routed $capacity
            incr total_usage($name) $routed
            incr total_capacity($name) $capacity
        }
        puts $map [join $row ,]
    }
}
close $map

# totals
puts "congestion map: $database, $columns x $rows cells, $guides guides on [join $layers {, }]"
foreach name $layers {
    puts [format "congestion map: %s usage %d of %d tracks, %.2f %%" $name $total_usage($name) \
              $total_capacity($name) [expr {100.0 * $total_usage($name) / max(1, $total_capacity($name))}]]
}
if {$inconsistent} {
    file delete $csv_file.partial
    error "congestion_map: $inconsistent cell layers where the guides exceed the grid's usage"
}
file rename -force $csv_file.partial $csv_file
puts "congestion map: written to $csv_file"
