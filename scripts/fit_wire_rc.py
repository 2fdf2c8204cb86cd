#!/usr/bin/env python3
"""Fit wire resistance and capacitance per unit length to a routed layout's extraction.

Reads the routed DEF (each net's wire length on each layer and its via count) and the flow's SPEF of the same
layout (each net's total wire capacitance and the sum of its resistors), and fits by least squares, over the
nets at least --least um long, the capacitance per um of each routing layer, and the resistance per um of each
layer with one resistance for each via. It also gives the length-weighted average over all signal nets and
over all clock nets, which placement estimates use for wires not yet routed.

The SPEF's numbers are taken as written, without its C_UNIT, so a copy scaled for a corner by its C_UNIT line
gives the nominal figures. Output: one line per layer and one each for signal and clock wires, in ohm/um and
fF/um, and the fit's median error.
"""

import argparse
import re
import sys

import numpy as np

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:\S+\s+)?\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s*\(\s*(\S+)\s+(\S+)")
VIA = re.compile(r"\)\s+(\w*[Vv][Ii][Aa]\w*)")


def read_def(path, layers):
    units = None
    lengths, vias, clock = {}, {}, set()
    net = None
    in_nets = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            statement = line.strip()
            if statement.startswith("- "):
                net = statement.split()[1].replace("\\", "")
                lengths[net] = dict.fromkeys(layers, 0.0)
                vias[net] = 0
            if net is None:
                continue
            if "+ USE CLOCK" in statement:
                clock.add(net)
            for layer, x1, y1, x2, y2 in SEGMENT.findall(statement):
                if layer not in lengths[net]:
                    continue
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                lengths[net][layer] += (abs(float(x2) - float(x1)) + abs(float(y2) - float(y1))) / units
            vias[net] += len(VIA.findall(statement))
    if units is None or not lengths:
        sys.exit(f"FAIL  {path}: no units or no routed nets read")
    return lengths, vias, clock


def read_spef(path):
    names, capacitance, resistance = {}, {}, {}
    net = None
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
                continue
            if section == "names" and len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            if words[0] == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                capacitance[net] = float(words[2])
                resistance[net] = 0.0
                section = None
            elif words[0] == "*RES":
                section = "res"
            elif words[0].startswith("*"):
                section = None
            elif section == "res" and len(words) == 4:
                resistance[net] += float(words[3])
    if not capacitance:
        sys.exit(f"FAIL  {path}: no nets read")
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("--layers", default="Metal2 Metal3 Metal4 Metal5")
    parser.add_argument("--least", type=float, default=200.0, help="least routed length of a fitted net, um")
    args = parser.parse_args()
    layers = args.layers.split()

    lengths, vias, clock = read_def(args.def_file, layers)
    capacitance, resistance = read_spef(args.spef)
    nets = [net for net in lengths if net in capacitance]
    if not nets:
        sys.exit("FAIL  no net of the DEF is in the SPEF")
    fitted = [net for net in nets if sum(lengths[net].values()) >= args.least]

    by_layer = np.array([[lengths[net][layer] for layer in layers] for net in fitted])
    cap, *_ = np.linalg.lstsq(by_layer, np.array([capacitance[net] for net in fitted]), rcond=None)
    with_vias = np.column_stack([by_layer, [vias[net] for net in fitted]])
    res, *_ = np.linalg.lstsq(with_vias, np.array([resistance[net] for net in fitted]), rcond=None)
    cap_error = np.median(np.abs(by_layer @ cap - [capacitance[net] for net in fitted]) / [capacitance[net] for net in fitted])
    print(f"nets fitted {len(fitted)} (at least {args.least:g} um), median error of capacitance {100 * cap_error:.1f}%")
    for index, layer in enumerate(layers):
        total = by_layer[:, index].sum() / 1000
        print(f"{layer} resistance {res[index]:.4f} ohm/um capacitance {1000 * cap[index]:.4f} fF/um over {total:.1f} mm")
    print(f"via resistance {res[-1]:.2f} ohm")
    for kind, members in (("signal", [net for net in nets if net not in clock]), ("clock", [net for net in nets if net in clock])):
        length = sum(sum(lengths[net].values()) for net in members)
        if length <= 0:
            sys.exit(f"FAIL  no routed {kind} nets")
        wire = sum(capacitance[net] for net in members)
        ohms = sum(resistance[net] - res[-1] * vias[net] for net in members)
        print(f"{kind} wires resistance {ohms / length:.4f} ohm/um capacitance {1000 * wire / length:.4f} fF/um over {length / 1000:.1f} mm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
