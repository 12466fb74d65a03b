#!/bin/sh
# Port equivalence of the update engine with one of its mutants, by PDR on a miter (engine_miter.sv).
# Outputs go to $MUTANT_OUT/MUTATION (default build/mutants); MUTANT_PDR_SECONDS limits PDR (1800).
# Usage: prove_engine_mutant.sh MUTATION, with MUTATION one of
#   28        sign-off's mutant 28: 'decide_birth || decide_live' stuck at 1 in the update-step-3 EPOCH
#             read enable (rtl/mpr_engine.sv, memory-port process); expected: PASS
#   read_off  the whole update-step-3 EPOCH read enable stuck at 0; expected: FAIL (the check's bad input)
# Prints PROOF PASS, or PROOF FAIL with a counterexample or as undecided, and exits 0 only on PASS.
set -eu
cd "$(dirname "$0")/../.."
mutation=${1:?mutation}
out=${MUTANT_OUT:-build/mutants}/$mutation
here=tests/mutants
sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib
rm -rf "$out"
mkdir -p "$out"

# The update-step-3 read enable is '(decide_birth || decide_live) || decide_entry' on line 916; the
# mutation acts on the outer $logic_or, the one that reads decide_entry.
case $mutation in
  28) edit="connect -port CELL A 1'1" ;;
  read_off) edit="connect -port CELL A 1'0; connect -port CELL B 1'0" ;;
  *) echo "PROOF FAIL: unknown mutation $mutation"; exit 1 ;;
esac
target="a:src=*mpr_engine.sv:916* t:\$logic_or %i w:decide_entry %co1 %i"

# Stage 1: the engine as Yosys reads it, flattened, the SRAM macros cut out and their wrapper nets made
# ports, with an input gate_open for stage 2
yosys -q -l "$out/read.log" -p "
  read_liberty -lib $sram_lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
  read_liberty -lib $sram_lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_slang --top mpr_engine rtl/mpr_sram_256x32.sv rtl/mpr_sram_512x32.sv rtl/mpr_tap_unit.sv rtl/mpr_engine.sv
  hierarchy -top mpr_engine
  proc
  flatten
  delete t:sky130_sram_*
  expose -input w:epoch_read_port w:state_read_port
  expose w:epoch_read_enable w:epoch_read_address w:state_read_enable w:state_read_address
  expose w:state_write_enable w:state_write_address w:state_write_data
  tee -q -o $out/target.txt select -list $target
  memory -nomap
  memory_map
  opt_clean
  cd mpr_engine
  add -input gate_open 1
  cd ..
  write_rtlil $out/engine.il
" >/dev/null
grep -c . "$out/target.txt" | grep -qx 1 || { echo "PROOF FAIL: mutation point not found once"; exit 1; }
cell=$(sed 's|^mpr_engine/||' "$out/target.txt")
edit=$(printf '%s\n' "$edit" | sed "s|CELL|${cell}_gate|g")

# Stage 2: every engine_clk register moves to clk and loads only while gate_open is 1, which is what the
# latch gate of mpr_clock_gate gives. A plain text edit of the RTLIL, since Yosys's connect cannot add
# the enable pin.
python3 - "$out/engine.il" "$out/engine_gated.il" <<'PYTHON'
import re
import sys

lines = open(sys.argv[1]).read().split("\n")
result = []
gated = 0
index = 0
while index < len(lines):
    header = re.match(r"^  cell \$(al)?dff (\S+)$", lines[index])
    if not header:
        result.append(lines[index])
        index += 1
        continue
    block = [lines[index]]
    index += 1
    while lines[index] != "  end":
        block.append(lines[index])
        index += 1
    if "    connect \\CLK \\engine_clk" in block:
        gated += 1
        block[0] = block[0].replace("dff ", "dffe ", 1)
        block.insert(1, "    parameter \\EN_POLARITY 1")
        block = [line.replace("connect \\CLK \\engine_clk", "connect \\CLK \\clk") for line in block]
        block.append("    connect \\EN \\gate_open")
    result.extend(block)
    result.append("  end")
    index += 1
open(sys.argv[2], "w").write("\n".join(result))
print(f"engine_clk registers moved to clk: {gated}")
PYTHON
[ "$(python3 -c "print(open('$out/engine_gated.il').read().count('connect \\\\EN \\\\gate_open'))")" -gt 0 ] \
  || { echo "PROOF FAIL: no engine_clk registers found"; exit 1; }

# Stage 3: the miter, with the mutation on the gate copy
{
  echo "read_liberty -lib $sram_lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
  echo "read_liberty -lib $sram_lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
  echo "read_rtlil $out/engine_gated.il"
  echo "select -assert-none mpr_engine/w:engine_clk %co1 mpr_engine/t:\$aldff mpr_engine/t:\$dff %u %i"
  echo "read_verilog -sv -formal $here/engine_miter.sv"
  echo "hierarchy -top engine_miter"
  echo "proc"
  echo "fmcombine -initeq -anyeq -nop engine_miter gold gate"
  printf '%s\n' 'cd $fmcombine\mpr_engine'
  printf '%s\n' "$edit"
  echo "cd .."
  echo "flatten"
  echo "setundef -anyseq"
  echo "opt_clean"
  echo "stat"
  echo "write_rtlil $out/miter.il"
} > "$out/miter.ys"
yosys -q -l "$out/miter.log" -s "$out/miter.ys" >/dev/null || { echo "PROOF FAIL: miter build (see $out/miter.log)"; exit 1; }

# Stage 4: the miter as an AIGER model, every register starting at zero as in sign-off's own proofs, both
# copies in reset in the first cycle (engine_miter.sv). Constant x in the RTL (unreached defaults) become
# a free value in every cycle, one for each copy.
yosys -q -l "$out/aiger.log" -p "
  read_rtlil $out/miter.il
  prep -top engine_miter
  async2sync
  chformal -assume -early
  techmap
  opt -fast
  setundef -anyseq
  setundef -undriven -anyseq
  zinit -all
  dffunmap
  aigmap
  opt_clean
  write_aiger -I -B -zinit -map $out/miter.aim $out/miter.aig
" >/dev/null || { echo "PROOF FAIL: AIGER model (see $out/aiger.log)"; exit 1; }

# Stage 5: ABC merges the registers that it proves equal in both copies (signal correspondence, four
# frames), then PDR proves or refutes the assertion on what is left, in one thread, within pdr_seconds
pdr_seconds=${MUTANT_PDR_SECONDS:-1800}
timeout $((pdr_seconds + 1800)) yosys-abc -c "read_aiger $out/miter.aig; fold; strash; scorr -F 4 -v; print_stats;
  pdr -v -T $pdr_seconds" > "$out/proof.log" 2>&1 || true
grep -v "^ *[0-9]* : " "$out/proof.log" | grep "lat =\|Property\|asserted\|timeout\|UNDECIDED" || true
if grep -q "^Property proved" "$out/proof.log"; then
  echo "PROOF PASS $mutation: the mutant's engine outputs equal the engine's in every cycle"
  exit 0
fi
if grep -q "was asserted in frame" "$out/proof.log"; then
  echo "PROOF FAIL $mutation: counterexample (see $out/proof.log)"
else
  echo "PROOF FAIL $mutation: undecided (see $out/proof.log)"
fi
exit 1
