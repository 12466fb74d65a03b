#!/bin/sh
# Bench runs of the other legal lane counts (specification, Size parameter). The bench of design.json
# runs the default LANES = 4 and may not override parameters, and Verilator's -G reaches only the
# bench's top, so each lane count gets a run-time copy of the top whose default LANES is that count.
# Usage: tests/lanes/bench_lanes.sh [LANES ...]   (default "3 2")
# Each count N runs the bench on the vectors of tests/cases/lanesN (model/gen_cases.py) and
# tests/cases/zero_fadeN (tb/extra_cases.py).
# LANES_CASE overrides the case folder names, LANES_OUT the output folder (default build/lanes_bench).
set -u
cd "$(dirname "$0")/../.."
counts=${*:-3 2}
out=${LANES_OUT:-build/lanes_bench}
kit="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# clk_smp's period from design.json, the value that signoff appends to every run
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
status=0

for lanes in $counts; do
    dir=$out/lanes_$lanes
    case_names=${LANES_CASE:-lanes$lanes zero_fade$lanes}
    rm -rf "$dir"
    mkdir -p "$dir/rtl"

    # Stage 1: the top with its default LANES set to the count; exactly one line may differ.
    sed "s/^  parameter int LANES = 4\$/  parameter int LANES = $lanes/" rtl/duffel_mpr.sv > "$dir/rtl/duffel_mpr.sv"
    changed=$(diff rtl/duffel_mpr.sv "$dir/rtl/duffel_mpr.sv" | grep -c '^>')
    if [ "$changed" -ne 1 ] && [ "$lanes" -ne 4 ]; then
        echo "FAIL LANES=$lanes: the top's LANES default was not found once in rtl/duffel_mpr.sv"
        status=1
        continue
    fi
    sources=$(echo "$files" | sed "s#rtl/duffel_mpr.sv#$dir/rtl/duffel_mpr.sv#")

    # Stage 2: build, with the settings of VERILATE in tests/verify.mk: the kit's models serve the two kit
    # cells of the RTL (root mux and clock gate), tb/models the SRAMs; warnings do not stop the build, as in
    # signoff's bench; one build thread.
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 1 \
            "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
            tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
            $sources tb/duffel_mpr_tb.sv --top-module duffel_mpr_tb --Mdir "$dir/obj" -o bench \
            > "$dir/build.log" 2>&1; then
        echo "FAIL LANES=$lanes: the bench does not build (see $dir/build.log)"
        status=1
        continue
    fi

    # Stage 3: the runs; each passes as signoff's bench judges a run: last line BENCH PASS, no failure line.
    # Verilator's own report after $finish ("- " lines) is not the bench's.
    for case_name in $case_names; do
        log=$dir/$case_name.log
        "$dir/obj/bench" +test=$case_name +period_ns=$period > "$log" 2>&1
        last=$(grep -v '^- ' "$log" | tail -1)
        if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
            echo "PASS LANES=$lanes +test=$case_name"
        else
            echo "FAIL LANES=$lanes +test=$case_name (see $log)"
            status=1
        fi
        grep "^FIGURE" "$log"
    done
done
exit $status
