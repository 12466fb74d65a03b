#!/bin/sh
# Elaboration of the LANES parameter: 4, 3 and 2 must elaborate, 1 and 5 must be
# refused with the RTL's message (specification, Size parameter; the hand-off
# sheet accepts 2 to 4). Yosys's slang front end runs elaboration tasks;
# Verilator's lint does not, so it cannot serve.
set -u
cd "$(dirname "$0")/../.."
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
libs="$PDK_ROOT/sky130A/libs.ref"
log=${LANES_LOG:-build/lanes}
legal=${LANES_LEGAL-4 3 2}
illegal=${LANES_ILLEGAL-1 5}
mkdir -p "$log"
status=0

elaborate() {
    yosys -p "read_liberty -lib $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib;
              read_liberty -lib $libs/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib;
              read_liberty -lib $libs/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib;
              read_slang -G LANES=$1 --top duffel_mpr $files; hierarchy -check -top duffel_mpr" \
        >"$log/lanes_$1.log" 2>&1
}

for lanes in $legal; do
    if elaborate "$lanes"; then
        echo "PASS LANES=$lanes elaborates"
    else
        echo "FAIL LANES=$lanes does not elaborate (see $log/lanes_$lanes.log)"
        status=1
    fi
done

for lanes in $illegal; do
    if elaborate "$lanes"; then
        echo "FAIL LANES=$lanes elaborates but must be refused"
        status=1
    elif grep -q "LANES = $lanes is not supported" "$log/lanes_$lanes.log"; then
        echo "PASS LANES=$lanes refused with the RTL's message"
    else
        echo "FAIL LANES=$lanes failed without the RTL's message (see $log/lanes_$lanes.log)"
        status=1
    fi
done
exit $status
