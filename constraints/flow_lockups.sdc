# Duffel-MPR flow-only exceptions for the scan lockup latches, read after duffel_mpr.sdc by the
# back-end stages (tree, global route, ECO) in the flow mode; sign-off never reads this file.

# A lockup latch joins two chain segments only while scan_en = 1, when scan_clk runs every
# tree. With scan_en free, the flow times the functional clocks through it from one domain
# into another (-36 ns against clk_smp on the placed design) and spends repair there.
# Sign-off's func mode holds scan_en = 0, which removes these paths; its shift mode times them
# on scan_clk.
# Sign-off's func mode still times hold from a lockup on clk_ref into a clk_smp scan input
# (scan_en deselects it, but the check stands), within the clk_ref phase window; so between
# clk_ref and clk_smp the flow keeps the hold check through a lockup, and hold repair sees it.
if {[llength [get_cells -quiet scan_lockup_*]]} {
  # functional clocks into a lockup latch: no such transfer while scan_en = 0
  set_false_path -from [get_clocks {clk_smp clk_ref clk_host}] -to [get_pins scan_lockup_*/D]
  # clk_host through a lockup latch, either way: asynchronous, and no transfer while scan_en = 0
  set_false_path -from [get_clocks clk_host] -through [get_pins scan_lockup_*/Q]
  set_false_path -from [get_clocks {clk_smp clk_ref}] -through [get_pins scan_lockup_*/Q] -to [get_clocks clk_host]
  # clk_ref and clk_smp through a lockup latch: setup only; no transfer while scan_en = 0
  set_false_path -setup -from [get_clocks {clk_smp clk_ref}] -through [get_pins scan_lockup_*/Q] -to [get_clocks {clk_smp clk_ref}]
}
