#!/usr/bin/env python3
"""Congestion map check on good and broken inputs: scripts/congestion_image.py with --router-log.

The good pair in tests/cases/congestion (map.csv and grt.log, written by hand) must pass, and so
must a router share read 0.07 point off. Each broken copy must fail, and for its own reason: a
map with one met4 track more, a router total tampered, a router share 0.2 point off, a log whose
only report is the first route's (the form of the stage's log before it printed its totals of
the written guides), a route change logged after those totals, and a report cut short. Exit 1
when any case goes the other way.

usage: check_congestion_image.py [--cases DIR]
"""
import argparse
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "congestion_image.py")
MARK = "congestion: router totals of the written guides"

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--cases", default=os.path.join(HERE, "..", "cases", "congestion"))
args = parser.parse_args()

with open(os.path.join(args.cases, "map.csv")) as handle:
    good_map = handle.read()
with open(os.path.join(args.cases, "grt.log")) as handle:
    good_log = handle.read()


def replaced(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"check_congestion_image: '{old}' is not once in the case")
    return text.replace(old, new)


# broken copies
# One met4 track more in one cell moves met4 by 2.08 points in this small map.
more_met4 = replaced(good_map, "6.90,6.90,7,9,6,9,3,9,2,7", "6.90,6.90,7,9,6,9,3,9,3,7")
tampered_total = replaced(good_log, "met4               48             6           12.50%",
                          "met4               48             7           14.58%")
first_only = good_log[:good_log.index(MARK)]
late_change = replaced(good_log, "[INFO GRT-0014] Routed nets: 42",
                       "[INFO GRT-0014] Routed nets: 42\n[INFO GRT-0015] Inserted 2 diodes.")
# The bound is 0.1 point: the router's met1 share read 0.07 point off passes, 0.2 point off fails.
near_share = replaced(good_log, "36           38.71%", "36           38.78%")
off_share = replaced(good_log, "36           38.71%", "36           38.91%")
cut_short = good_log[:good_log.index("met4               48             6")]

CASES = [
    ("good pair", good_map, good_log, None),
    ("map with one met4 track more", more_met4, good_log, "met4 differs from the router"),
    ("router's met4 total tampered", good_map, tampered_total, "met4 differs from the router"),
    ("router's met1 share 0.07 point off", good_map, near_share, None),
    ("router's met1 share 0.2 point off", good_map, off_share, "met1 differs from the router"),
    ("log with the first route's report only", good_map, first_only, "has no line"),
    ("route change after the router's totals", good_map, late_change, "route changes follow"),
    ("router's report cut short", good_map, cut_short, "no closing line"),
]

# runs
misses = 0
with tempfile.TemporaryDirectory() as folder:
    for number, (name, map_text, log_text, reason) in enumerate(CASES):
        map_file = os.path.join(folder, f"map{number}.csv")
        log_file = os.path.join(folder, f"grt{number}.log")
        with open(map_file, "w") as handle:
            handle.write(map_text)
        with open(log_file, "w") as handle:
            handle.write(log_text)
        run = subprocess.run([sys.executable, CHECK, map_file, os.path.join(folder, f"map{number}.png"),
                              "--router-log", log_file], capture_output=True, text=True)
        message = run.stderr.strip().splitlines()[-1] if run.stderr.strip() else ""
        if reason is None:
            good = run.returncode == 0
            outcome = "passes" if good else f"fails ({message})"
        else:
            good = run.returncode == 1 and reason in message
            outcome = f"fails ({message})" if run.returncode else "passes"
        print(f"{'ok  ' if good else 'MISS'} {name}: {outcome}")
        misses += not good

print(f"congestion check cases: {len(CASES) - misses} of {len(CASES)} as expected")
sys.exit(1 if misses else 0)
