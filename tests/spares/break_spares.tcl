# Broken copy of a database with spare cells, for scripts/check_spares.tcl: one fault in each of
# nine groups, and beside the copy the failure lines that the check must print, each once

set source_db $::env(SPARES_DB)
set broken_db $::env(BREAK_OUT)
set expected_file $::env(BREAK_EXPECT)
read_db $source_db
set block [ord::get_db_block]
set expected {}

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "break-spares: $name not in the database" }
  return $inst
}

# A spare pin or net can only be reconnected with its dont_touch lifted; it is set back after,
# so that each fault is the only one of its group.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  $iterm connect $net
  $inst setDoNotTouch $touch
}

# output loaded: a buffer on the output of spare_g005_nand2_0, placed on top of it
set inst [spare spare_g005_nand2_0]
set net [odb::dbNet_create $block spare_g005_nand2_0_broken]
rewire $inst Y $net
set load [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1] break_load]
$load setLocation {*}[$inst getLocation]
$load setPlacementStatus PLACED
[$load findITerm A] connect $net
lappend expected "output: spare_g005_nand2_0/Y drives"

# input off the tie: B1 of spare_g040_a21oi on the scan enable of the design's first scan flop
foreach design_inst [$block getInsts] {
  if {[string match spare_* [$design_inst getName]]} continue
  set sce [$design_inst findITerm SCE]
  if {$sce ne "NULL" && [$sce getNet] ne "NULL"} break
}
set scan_enable [$sce getNet]
rewire [spare spare_g040_a21oi] B1 $scan_enable
lappend expected "tie: spare_g040_a21oi/B1 is on [$scan_enable getName], not spare_g040_lo"
lappend expected "chain: spare_g040_a21oi/B1 is on scan chain net [$scan_enable getName]"

# group member deleted
set inst [spare spare_g077_inv_1]
set tie_net [$block findNet spare_g077_lo]
$inst setDoNotTouch 0
$tie_net setDoNotTouch 0
odb::dbInst_destroy $inst
$tie_net setDoNotTouch 1
lappend expected "group: spare_g077: spare_g077_inv_1 missing"

# flop clock off clk_smp: spare_g012_dff/CLK on the clk_host port's net
set host_clock [[$block findBTerm clk_host] getNet]
rewire [spare spare_g012_dff] CLK $host_clock
lappend expected "clock: spare_g012_dff/CLK is on [$host_clock getName], outside clk_smp's network"

# flop clock ahead of the root mux: spare_g060_dff/CLK on the clk_smp port's net
set port_clock [[$block findBTerm clk_smp] getNet]
rewire [spare spare_g060_dff] CLK $port_clock
lappend expected "clock: spare_g060_dff/CLK is on [$port_clock getName], ahead of clk_smp's root mux"

# wrong master: spare_g030_nand2_1 swapped to the next drive strength, same pins
set inst [spare spare_g030_nand2_1]
set touch [$inst isDoNotTouch]
$inst setDoNotTouch 0
if {![$inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_2]]} {
  error "break-spares: swapMaster on spare_g030_nand2_1 refused"
}
$inst setDoNotTouch $touch
lappend expected "master: spare_g030_nand2_1 is sky130_fd_sc_hd__nand2_2, not sky130_fd_sc_hd__nand2_1"

# placement status and dont_touch
[spare spare_g090_buf] setPlacementStatus PLACED
lappend expected "placement: spare_g090_buf is PLACED, not FIRM"
[$block findNet spare_g101_lo] setDoNotTouch 0
lappend expected "dont_touch: net spare_g101_lo is not dont_touch"

# reach: spare_g050_mux2 moved to the core's south-west corner, out of the band, which leaves
# the band cells around group 50 a grid pitch (about 172 um) or more from a mux2
set core [$block getCoreArea]
set inst [spare spare_g050_mux2]
set touch [$inst isDoNotTouch]
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
$inst setLocation [$core xMin] [$core yMin]
$inst setPlacementStatus FIRM
$inst setDoNotTouch $touch
lappend expected "reach: sky130_fd_sc_hd__mux2_1: "

write_db $broken_db
set handle [open $expected_file w]
puts $handle [join $expected \n]
close $handle
puts "break-spares: 9 faults written to $broken_db, [llength $expected] expected failures in $expected_file"
