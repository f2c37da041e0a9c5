#!/usr/bin/env python3
# ============================================================================
# layer_fit.py  Wire capacitance by layer, fitted to an extraction
# ============================================================================
"""Fit the capacitance per micrometre of each routing layer to extracted nets.

usage: layer_fit.py ROUTED.def SPEF [SPEF ...]

The DEF gives each signal net's routed length by layer, the SPEF each net's
total capacitance. A least-squares fit over the nets longer than 20 um gives
one value per layer and SPEF, printed in fF/um beside the platform's estimate.
A SPEF that lacks a tenth of the DEF's routed nets fails the fit.
"""

import collections
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
PLATFORM = {"Metal2": 0.1691, "Metal3": 0.1828, "Metal4": 0.1665, "Metal5": 0.0857, "TopMetal1": 0.1108}


def routed_lengths(path):
    text = open(path).read()
    if "\nNETS " not in text:
        sys.exit(f"layer_fit: FAIL, no NETS section in {path}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    lengths = {}
    for block in section.split(";"):
        name = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not name:
            continue
        per_layer = collections.Counter()
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = statement.split()
            if not words or words[0] not in LAYERS:
                continue
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous:
                    per_layer[words[0]] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
        if per_layer:
            lengths[name.group(1).replace("\\", "")] = per_layer
    return lengths


def net_capacitance(path):
    names, totals, scale = {}, {}, 1.0
    with open(path) as spef:
        for line in spef:
            unit = re.match(r"^\*C_UNIT\s+(\S+)\s+(\S+)", line)
            if unit:
                scale = float(unit.group(1)) * {"PF": 1e3, "FF": 1.0}[unit.group(2).upper()]
            entry = re.match(r"^(\*\d+)\s+(\S+)", line)
            if entry:
                names[entry.group(1)] = entry.group(2).replace("\\", "")
            net = re.match(r"^\*D_NET\s+(\S+)\s+(\S+)", line)
            if net:
                totals[names.get(net.group(1), net.group(1)).replace("\\", "")] = float(net.group(2)) * scale
    return totals


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    lengths = routed_lengths(sys.argv[1])
    for path in sys.argv[2:]:
        totals = net_capacitance(path)
        long_nets = [name for name in lengths if sum(lengths[name].values()) > 20]
        nets = [name for name in long_nets if name in totals]
        if len(nets) < 0.9 * len(long_nets) or len(nets) < 100:
            sys.exit(f"layer_fit: FAIL, {len(nets)} of the DEF's {len(long_nets)} routed nets are in {path}")
        matrix = np.array([[lengths[name][layer] for layer in LAYERS] for name in nets])
        values = np.array([totals[name] for name in nets])
        fit, *_ = np.linalg.lstsq(matrix, values, rcond=None)
        print(f"{path}: {len(nets)} nets, total capacitance in fF")
        for layer, value in zip(LAYERS, fit):
            print(f"  {layer:10s} {value:7.4f} fF/um fitted  {PLATFORM[layer]:7.4f} fF/um platform")


if __name__ == "__main__":
    main()
