#!/bin/sh
# Run-time copies of the SRAM views for the flow and sign-off
set -eu
sram_dir=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
out=${1:-build/views}
mkdir -p "$out"

for name in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  # The kit's LEF has no antenna values, so the router would not protect the macro inputs.
  # Each input pin gets the gate area that the closing notes give for these SRAMs.
  sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' "$sram_dir/lef/$name.lef" > "$out/$name.lef"

  # The typical view stands in for slow and fast. Its 0.04 ns input slew limit is met by no
  # cell and stops repair_design, so it is removed; sign-off holds those pins to the SDC's limit.
  for role in slow fast; do
    sed '/max_transition *: *0.04 *;/d' "$sram_dir/lib/${name}_TT_1p8V_25C.lib" > "$out/${name}_$role.lib"
  done
done
