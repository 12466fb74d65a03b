#!/usr/bin/env python3
"""Signal wire estimate against sign-off's extraction, per layer and per length
(specification, Measurement definitions, "Wire correlation").

Inputs: sign-off's extracted SPEF of a routed database (ss, maximum RC), the DEF of the same
database (routed length per layer), and one or more estimate SPEFs of the same netlist
(placement estimate from scripts/wire_estimate.tcl; global-route estimate written by
flow/global_route.tcl). Clock nets (DEF USE CLOCK) are left out, and so are nets under
MIN_LENGTH um of routed wire, whose capacitance is mostly pins and vias.

Per layer: least-squares capacitance per um of routed wire over all nets (extracted total
capacitance = sum over layers of c_layer x routed length on the layer), against the flow's
value. Per length: ratio of extracted to estimated wire capacitance, median and 90th
percentile, in buckets of estimated Steiner length.
usage: wire_correlation.py EXTRACTED_SPEF ROUTED_DEF FLOW_RC NAME=ESTIMATE_SPEF ...
FLOW_RC: the flow's layer capacitances, "met1=1.72e-4,met2=..." in pF/um.
Exits 1 on a file that does not parse or a set with no nets.
"""
import collections
import sys

import numpy

MIN_LENGTH = 20.0
LAYERS = ["met1", "met2", "met3", "met4"]
BUCKETS = [(20, 50), (50, 100), (100, 200), (200, 400), (400, 800), (800, None)]


def spef_caps(path):
    """Total capacitance (pF) of every *D_NET, by net name."""
    names, caps, in_map = {}, {}, False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and not line.startswith(("*D_NET", "*PORTS", "*POWER", "*GROUND")):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise SystemExit(f"wire correlation: {path}: line does not parse: {line.rstrip()}")
                caps[names.get(fields[1], fields[1]).replace("\\", "")] = float(fields[2])
    if not caps:
        raise SystemExit(f"wire correlation: {path}: no *D_NET")
    return caps


def def_lengths(path):
    """Routed length (um) per layer of every net, and the clock nets."""
    lengths, clocks = {}, set()
    in_nets, net, layer, previous = False, None, None, None
    units = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not in_nets:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                if words[:1] == ["NETS"]:
                    in_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not words:
                continue
            if words[0] == "-":
                net = words[1].replace("\\", "")
                lengths[net] = collections.Counter()
                layer, previous = None, None
                continue
            if "USE" in words and "CLOCK" in words:
                clocks.add(net)
            i = 0
            while i < len(words):
                word = words[i]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer, previous = words[i + 1], None
                    i += 2
                    continue
                if word in ("RECT", "VIRTUAL"):
                    i = words.index(")", i) + 1
                    continue
                if word == "(" and layer is not None:
                    x, y = words[i + 1], words[i + 2]
                    px, py = previous if previous else (None, None)
                    x = px if x == "*" else int(x)
                    y = py if y == "*" else int(y)
                    if previous is not None:
                        lengths[net][layer] += (abs(x - px) + abs(y - py)) / units
                    previous = (x, y)
                    i = words.index(")", i) + 1
                    continue
                i += 1
    if units is None or not lengths:
        raise SystemExit(f"wire correlation: {path}: no UNITS or no NETS section")
    return lengths, clocks


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    extracted = spef_caps(sys.argv[1])
    lengths, clocks = def_lengths(sys.argv[2])
    flow_rc = {k: float(v) for k, v in (item.split("=") for item in sys.argv[3].split(","))}
    estimates = {}
    for item in sys.argv[4:]:
        name, path = item.split("=", 1)
        estimates[name] = spef_caps(path)

    nets = [n for n, c in extracted.items()
            if n not in clocks and n in lengths and sum(lengths[n].values()) >= MIN_LENGTH]
    if not nets:
        raise SystemExit("wire correlation: no signal net in both the extraction and the DEF")
    routed = numpy.array([[lengths[n][layer] for layer in LAYERS] for n in nets])
    total = numpy.array([extracted[n] for n in nets])
    fit, *_ = numpy.linalg.lstsq(routed, total, rcond=None)
    print(f"wire correlation: {len(nets)} signal nets of {MIN_LENGTH:.0f} um or more routed")
    print("layer  routed mm  extracted fF/um  flow fF/um  extracted/flow")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:5s}  {routed[:, index].sum() / 1e3:9.0f}  {fit[index] * 1e3:15.4f}  "
              f"{flow_rc[layer] * 1e3:10.4f}  {fit[index] / flow_rc[layer]:14.2f}")

    for name, estimate in estimates.items():
        common = [i for i, n in enumerate(nets) if n in estimate and estimate[n] > 0]
        if not common:
            raise SystemExit(f"wire correlation: estimate {name} shares no net with the extraction")
        est = numpy.array([estimate[nets[i]] for i in common])
        ext = total[common]
        length = routed[common].sum(axis=1)
        # Estimated length: the estimate's wire capacitance at the routed layer mix's mean value
        mean_c = float((routed[common] * fit).sum() / routed[common].sum())
        print(f"estimate {name}: {len(common)} nets; extracted/estimated capacitance by routed length")
        print("routed um     nets  median  p90   max   over 1.3")
        for low, high in BUCKETS:
            mask = (length >= low) & ((length < high) if high else True)
            if not mask.any():
                continue
            ratio = ext[mask] / est[mask]
            print(f"{low:4d}-{str(high) if high else '':5s} {mask.sum():7d}  {numpy.median(ratio):6.2f}  "
                  f"{numpy.percentile(ratio, 90):4.2f}  {ratio.max():5.2f}  {(ratio > 1.3).sum():7d}")
        worst = numpy.argsort(-(ext - est))[:5]
        for i in worst:
            n = nets[common[i]]
            layers = " ".join(f"{k} {v:.0f}" for k, v in sorted(lengths[n].items()))
            print(f"  {n}: estimated {est[i] * 1e3:.1f} fF, extracted {ext[i] * 1e3:.1f} fF, routed {length[i]:.0f} um ({layers})")
        del mean_c


if __name__ == "__main__":
    main()
