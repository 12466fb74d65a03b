#!/bin/sh
# Elaboration of the default LANES = 4 against a committed revision: the same flip-flops (module, cell
# type, output net, width, clock net) and the same named wires and cells. A change for another lane
# count must leave the LANES = 4 design that a layout is made from register for register and name
# for name as it was. This compares elaborations only; that the netlist matches the RTL is
# sign-off's rtl check.
# Usage: tests/lanes/same_registers.sh REVISION   (for example HEAD); SAME_OUT sets the output folder.
set -u
cd "$(dirname "$0")/../.."
rev=${1:?usage: same_registers.sh REVISION}
out=${SAME_OUT:-build/same_registers}
libs="$PDK_ROOT/sky130A/libs.ref"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
rm -rf "$out"
mkdir -p "$out/old/rtl"

# Stage 1: the revision's RTL files, by the names that design.json gives now
for file in $files; do
    if ! git show "$rev:$file" > "$out/old/$file" 2>/dev/null; then
        echo "FAIL $file is not in $rev"
        exit 1
    fi
done

# Stage 2: elaborate both at the default LANES (flattened by the slang front end), processes to cells
elaborate() {
    yosys -p "read_liberty -lib $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib;
              read_liberty -lib $libs/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib;
              read_liberty -lib $libs/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib;
              read_slang --top duffel_mpr $2; hierarchy -check -top duffel_mpr; proc; opt_clean;
              tee -q -o $out/$1.stat stat; write_rtlil $out/$1.il" > "$out/$1.log" 2>&1
}
old_files=$(for file in $files; do printf '%s ' "$out/old/$file"; done)
if ! elaborate old "$old_files" || ! elaborate new "$files"; then
    echo "FAIL elaboration (see $out/old.log and $out/new.log)"
    exit 1
fi

# Stage 3: flip-flops and named objects of each dump. Automatic names ($...) are numbered by the
# front end's order and are left out; source attributes carry line numbers and are left out.
python3 - "$out" <<'EOF'
import sys

def read(path):
    flops, names, cell = [], [], None
    module = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1]
        elif words[0] in ("wire", "cell") and not words[-1].startswith("$"):
            names.append("%s %s %s" % (module, words[0], " ".join(words[1:])))
        if words[0] == "cell":
            cell = {"type": words[1], "parameters": {}, "connections": {}}
        elif words[0] == "parameter" and cell is not None:
            cell["parameters"][words[1]] = " ".join(words[2:])
        elif words[0] == "connect" and cell is not None:
            cell["connections"][words[1]] = " ".join(words[2:])
        elif words[0] == "end" and cell is not None:
            if "ff" in cell["type"] or "dlatch" in cell["type"]:
                flops.append("%s %s Q=%s width=%s clock=%s" % (
                    module, cell["type"], cell["connections"].get("\\Q"), cell["parameters"].get("\\WIDTH"),
                    cell["connections"].get("\\CLK")))
            cell = None
    return sorted(flops), sorted(names)

out = sys.argv[1]
old_flops, old_names = read(out + "/old.il")
new_flops, new_names = read(out + "/new.il")
status = 0
for kind, old, new in (("flip-flops", old_flops, new_flops), ("named wires and cells", old_names, new_names)):
    gone = sorted(set(old) - set(new))
    added = sorted(set(new) - set(old))
    if gone or added or len(old) != len(new):
        status = 1
        print("FAIL %s differ: %d only before, %d only now (first: %s)" % (
            kind, len(gone), len(added), (gone + added)[:1]))
    else:
        print("PASS %s: %d, the same" % (kind, len(new)))
stats = [open(out + "/%s.stat" % side).read().split("\n", 1)[-1] for side in ("old", "new")]
if stats[0] != stats[1]:
    status = 1
    print("FAIL cell counts by type differ (see %s/old.stat and new.stat)" % out)
else:
    print("PASS cell counts by type: the same")
sys.exit(status)
EOF
