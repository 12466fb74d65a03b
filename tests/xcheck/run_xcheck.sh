#!/bin/sh
# Four-state simulation (Icarus) of a netlist with the kit's cell models: no
# control output may be unknown after reset. Usage: run_xcheck.sh NETLIST [CYCLES]
set -eu
cd "$(dirname "$0")/../.."
netlist=${1:?netlist}
cycles=${2:-2000}
out=build/xcheck
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
mkdir -p "$out"
[ -f "$netlist" ] || { echo "XCHECK FAIL: no netlist $netlist"; exit 1; }
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb -DFUNCTIONAL -DUNIT_DELAY= \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/*.sv "$netlist" tests/xcheck/xcheck_tb.sv \
    >"$out/compile.log" 2>&1 || { echo "XCHECK FAIL: compile (see $out/compile.log)"; exit 1; }
vvp -n "$out/xcheck.vvp" +cycles="$cycles" >"$out/run.log" 2>&1 || true
tail -n 12 "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
