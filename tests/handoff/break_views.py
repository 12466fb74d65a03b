#!/usr/bin/env python3
"""Broken hand-off views for the view check: the LEF without one pin, each Liberty with one input's and one output's arcs moved.

make check-views CHECK_VIEWS_DIR=OUT must fail on them: the LEF stage on the missing pin,
and the Liberty stage at every corner and in each mode on the moved input constraints and on
the output's clock-to-output delays, which are moved by little more than the check's 20 ps
bound. Both Libertys of a corner and mode are broken alike: the longest-path one (setup) and
the shortest-path one (_min, hold). The shift Libertys are broken on a chain end, since the
functional ports may have no path in shift.
"""
import argparse
import os
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
# Liberty name prefix of each mode, as flow/views.tcl writes them
MODES = {"func": "duffel_mpr_", "shift": "duffel_mpr_shift_"}

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("views", help="folder of good views (make views)")
parser.add_argument("out", help="folder for the broken copy")
parser.add_argument("--pin", default="ep_strobe", help="pin taken out of the LEF")
parser.add_argument("--input", default="gen_valid", help="func input whose setup and hold constraints move")
parser.add_argument("--shift-input", default="scan_in[0]", help="shift input whose setup and hold constraints move")
parser.add_argument("--shift", type=float, default=0.1, help="ns added to those constraints")
parser.add_argument("--output", default="m_axis_tvalid", help="func output whose clock-to-output delays move")
parser.add_argument("--shift-output", default="scan_out[0]", help="shift output whose clock-to-output delays move")
parser.add_argument("--output-shift", type=float, default=0.03, help="ns added to those delays")
args = parser.parse_args()
broken_ports = {"func": (args.input, args.output), "shift": (args.shift_input, args.shift_output)}

os.makedirs(args.out, exist_ok=True)

# Everything else is the good views, linked
for name in os.listdir(args.views):
    source = os.path.abspath(os.path.join(args.views, name))
    target = os.path.join(args.out, name)
    if os.path.isfile(source) and not os.path.lexists(target):
        os.symlink(source, target)

# LEF without the pin
lef_name = "duffel_mpr.lef"
with open(os.path.join(args.views, lef_name)) as lef:
    text = lef.read()
pin_block = re.compile(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(args.pin), re.escape(args.pin)), re.M | re.S)
text, count = pin_block.subn("", text)
if count != 1:
    sys.exit("break_views: pin %s found %d times in the LEF" % (args.pin, count))
os.remove(os.path.join(args.out, lef_name))
with open(os.path.join(args.out, lef_name), "w") as lef:
    lef.write(text)


def break_liberty(lib_name, broken_input, broken_output):
    """Writes the Liberty with the input's constraints and the output's delays moved."""
    with open(os.path.join(args.views, lib_name)) as lib:
        lines = lib.read().split("\n")
    pin = None
    check = False
    table = None
    moved = 0
    delays = 0
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            check = False
        if re.search(r"timing_type : (setup|hold)_(rising|falling);", line):
            check = True
        match = re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|[a-z_]+_constraint)\(", line)
        if match:
            table = match.group(1)
        value = re.match(r'(\s*values\(")([-0-9.eE+]+)("\);.*)$', line)
        if pin == broken_input and check and value:
            lines[index] = "%s%.5f%s" % (value.group(1), float(value.group(2)) + args.shift, value.group(3))
            moved += 1
        values = re.match(r'(\s*values\(")([^"]+)("\);.*)$', line)
        if pin == broken_output and table in ("cell_rise", "cell_fall") and values:
            shifted = ["%.5f" % (float(v) + args.output_shift) for v in values.group(2).split(",")]
            lines[index] = "%s%s%s" % (values.group(1), ",".join(shifted), values.group(3))
            delays += 1
    if moved == 0:
        sys.exit("break_views: no constraint of %s in %s" % (broken_input, lib_name))
    if delays == 0:
        sys.exit("break_views: no clock-to-output delay of %s in %s" % (broken_output, lib_name))
    os.remove(os.path.join(args.out, lib_name))
    with open(os.path.join(args.out, lib_name), "w") as lib:
        lib.write("\n".join(lines))
    print("break_views: %s: %d constraints of %s moved by %+.3f ns, %d delay tables of %s by %+.3f ns"
          % (lib_name, moved, broken_input, args.shift, delays, broken_output, args.output_shift))


# Libertys with the input's constraints and the output's delays moved
for mode, prefix in MODES.items():
    broken_input, broken_output = broken_ports[mode]
    for corner in CORNERS:
        for lib_name in ["%s%s.lib" % (prefix, corner), "%s%s_min.lib" % (prefix, corner)]:
            break_liberty(lib_name, broken_input, broken_output)
print("break_views: %s without pin %s" % (lef_name, args.pin))
