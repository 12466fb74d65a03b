#!/usr/bin/env python3
"""Writes a copy of a netlist with one chain broken: a flop's SCD takes its predecessor's scan input, so the chain loses a flop."""

import argparse
import json
import re
from pathlib import Path


def verilog_name(name):
    """Instance name as write_verilog prints it, from the database name."""
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else f"\\{plain} "


def scan_input(text, instance):
    match = re.search(rf"(?<=\s){re.escape(instance)}\s*\((.*?)\);", text, re.DOTALL)
    if match is None:
        raise SystemExit(f"break chain: instance {instance.strip()} not found")
    pin = re.search(r"\.SCD\(([^()]*)\)", match.group(1))
    if pin is None:
        raise SystemExit(f"break chain: no SCD on {instance.strip()}")
    return match, pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    text = options.netlist.read_text()
    chain = next(entry for entry in json.loads(options.chains.read_text())["chains"] if entry["index"] == options.chain)
    position = len(chain["flops"]) // 2
    victim = verilog_name(chain["flops"][position])
    predecessor = verilog_name(chain["flops"][position - 1])

    _, predecessor_pin = scan_input(text, predecessor)
    match, pin = scan_input(text, victim)
    start = match.start(1) + pin.start(1)
    end = match.start(1) + pin.end(1)
    broken = text[:start] + predecessor_pin.group(1) + text[end:]
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(broken)
    print(f"break chain: chain {options.chain}, SCD of {victim.strip()} moved from {pin.group(1).strip()} "
          f"to {predecessor_pin.group(1).strip()}, written to {options.out}")


if __name__ == "__main__":
    main()
