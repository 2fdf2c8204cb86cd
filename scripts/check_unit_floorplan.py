#!/usr/bin/env python3
"""Hold the placed rotation unit partition and its settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
CELL_LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
EDGE_BUSES = ("read_data_x", "operand_x", "write_x", "write_y", "operand_y", "read_data_y")
SCAN_PIN = re.compile(r"scan_(in|out)\[\d\]|scan_en$")
FLOP = re.compile(r"sg13g2_sdfrbp")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class Result:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def read_config(paths):
    config = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+\{?([^{}]*?)\}?\s*$", line)
            if match:
                config[match.group(1)] = match.group(2)
    return config


def read_sizes(path):
    sizes, master = {}, None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = float(words[1]) * float(words[3])
    return sizes


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("FAIL  no %s section" % name)
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    layout = {"dbu": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    layout["die"] = [float(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    layout["rows"] = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M)
    layout["cells"] = {}
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        layout["cells"][words[1]] = words[2]
    layout["pins"] = {}
    for entry in section(text, "PINS"):
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        layout["pins"][name] = {"layer": layer.group(1) if layer else None,
                                "x": int(place.group(1)) if place else None,
                                "y": int(place.group(2)) if place else None,
                                "use": use.group(1) if use else "SIGNAL",
                                "layers": re.findall(r"\+ LAYER (\w+)", entry)}
    layout["nets"] = {}
    for entry in section(text, "NETS"):
        name = entry.split()[1]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    layout["straps"] = []
    for entry in section(text, "SPECIALNETS"):
        net = entry.split()[1]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", entry):
            layout["straps"].append((net, layer, int(width), int(x1), x2 == "*" and int(x1) or int(x2)))
    return layout


def check_utilization(result, start, spares, config, sizes):
    target = float(config["target_utilization"])
    cells = sum(sizes[master] for master in start["cells"].values())
    cells += sum(sizes[master] for name, master in spares["cells"].items() if name.startswith("spare_"))
    rows = sum(int(count) * float(step) / start["dbu"] * 3.78 for _, _, count, _, step, _ in start["rows"])
    used = cells / rows
    result.check(abs(used - target) <= 0.02, "starting utilization %.1f%% with scan flops and spares, target %.0f%% +/- 2"
                 % (100 * used, 100 * target))


def check_pins(result, layout, config):
    dbu = layout["dbu"]
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    edge = {name: pin for name, pin in signal.items() if not SCAN_PIN.match(name)}
    scan = {name: pin for name, pin in signal.items() if SCAN_PIN.match(name)}
    south = [name for name, pin in edge.items() if pin["y"] is not None and pin["y"] / dbu < 1.0]
    result.check(len(south) == len(edge), "%d of %d operand, result and control pins on the south edge"
                 % (len(south), len(edge)))
    west = [name for name, pin in scan.items() if pin["x"] is not None and pin["x"] / dbu < 1.0]
    result.check(len(scan) == 5 and len(west) == 5, "%d of %d scan pins on the west edge" % (len(west), len(scan)))
    xs = sorted(pin["x"] for pin in edge.values() if pin["x"] is not None)
    pitch = min(b - a for a, b in zip(xs, xs[1:])) / dbu if len(xs) > 1 else 0
    mean = (xs[-1] - xs[0]) / (len(xs) - 1) / dbu if len(xs) > 1 else 0
    # Pins snap to the 0.48 um tracks, so one gap in two is a track short of the pitch
    result.check(abs(mean - float(config["pin_pitch"])) < 0.01 and pitch >= float(config["pin_pitch"]) - 0.48,
                 "pin pitch %.2f um on average (%.2f um), no gap under %.2f um (%.2f um)"
                 % (float(config["pin_pitch"]), mean, float(config["pin_pitch"]) - 0.48, pitch))
    order = [name for name in sorted(edge, key=lambda name: edge[name]["x"])]
    for bus in EDGE_BUSES:
        places = [index for index, name in enumerate(order) if name.startswith(bus + "[")]
        bits = [int(re.search(r"\[(\d+)\]", order[index]).group(1)) for index in places]
        together = len(places) == 48 and places[-1] - places[0] == 47 and bits == sorted(bits)
        result.check(together, "%s: 48 bits side by side, lowest bit first" % bus)
    for side in (EDGE_BUSES[:3], EDGE_BUSES[3:]):
        first = min(order.index(name) for name in order if name.split("[")[0] in side)
        last = max(order.index(name) for name in order if name.split("[")[0] in side)
        result.check(last - first == 143, "%s next to each other" % ", ".join(side))
    low = [name for name, pin in signal.items() if pin["layer"] not in SIGNAL_LAYERS]
    result.check(not low, "signal pins on Metal2 to Metal5%s" % (": not " + ", ".join(low[:5]) if low else ""))
    supply = [pin for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    result.check(len(supply) == 2 and all(set(pin["layers"]) == {"TopMetal1"} for pin in supply),
                 "supply pins on TopMetal1 alone")


def check_grid(result, layout, config):
    dbu = layout["dbu"]
    pitch = float(config["strap_pitch"])
    first = {"VSS": float(config["strap_first_vss"])}
    first["VDD"] = first["VSS"] + pitch / 2
    top = [(net, x / dbu, width / dbu) for net, layer, width, x, _ in layout["straps"] if layer == "TopMetal1"]
    result.check(len(top) > 0, "%d TopMetal1 straps" % len(top))
    for net in ("VSS", "VDD"):
        off = [x for name, x, width in top if name == net
               and (abs((x - first[net] + pitch / 2) % pitch - pitch / 2) > 0.005 or abs(width - float(config["strap_width"])) > 0.005)]
        result.check(not off and any(name == net for name, _, _ in top),
                     "%s straps %.2f um wide at %.2f + %.2fk um%s" % (net, float(config["strap_width"]), first[net], pitch,
                                                                    ": not at " + ", ".join("%.2f" % x for x in off[:4]) if off else ""))
    metal5 = [1 for _, layer, _, _, _ in layout["straps"] if layer == "Metal5"]
    result.check(not metal5, "no Metal5 straps")


def check_chains(result, layout, config):
    loads_of, net_of = defaultdict(list), {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            loads_of[net].append((inst, pin))
            net_of[(inst, pin)] = net
    flops = {name for name, master in layout["cells"].items() if FLOP.match(master)}
    buffers = {name for name, master in layout["cells"].items() if BUFFER.match(master)}
    inverters = {name for name, master in layout["cells"].items() if INVERTER.match(master)}

    # What a net reaches through buffers and pairs of inverters, which repair puts in: scan inputs of flops
    # and ports, without inversion
    def reach(net):
        seen, found, todo = set(), [], [(net, 0)]
        while todo:
            net, inverted = todo.pop()
            if (net, inverted) in seen or net is None:
                continue
            seen.add((net, inverted))
            for inst, pin in loads_of[net]:
                if inst in buffers and pin == "A":
                    todo.append((net_of.get((inst, "X")), inverted))
                elif inst in inverters and pin == "A":
                    todo.append((net_of.get((inst, "Y")), 1 - inverted))
                elif not inverted and ((inst in flops and pin == "SCD") or inst == "PIN"):
                    found.append((inst, pin))
        return found

    chained = set()
    first_stage = re.compile(config.get("sync_first_stage", "meta_q"))
    for chain in range(2):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        members, ended = [], False
        while net:
            found = reach(net)
            following = [inst for inst, pin in found if pin == "SCD" and inst not in chained]
            if len(following) != 1:
                ended = not following and ("PIN", "scan_out[%d]" % chain) in found
                break
            chained.add(following[0])
            members.append(following[0])
            net = net_of.get((following[0], "Q"))
        result.check(ended and len(members) > 0, "chain %d: %d flops from scan_in[%d] to scan_out[%d]"
                     % (chain, len(members), chain, chain))
        if members:
            result.check(not first_stage.search(members[-1]), "chain %d ends on %s, no synchronizer's first stage"
                         % (chain, members[-1]))
    result.check(len(chained) == len(flops), "%d of %d flops are on a chain" % (len(chained), len(flops)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="the placed DEF")
    parser.add_argument("--start", required=True, help="the floorplan's DEF with scan flops")
    parser.add_argument("--spares", required=True, help="the DEF with the spare cells")
    parser.add_argument("--config", nargs="+", required=True, help="the flow's settings and the partition's")
    args = parser.parse_args()
    config = read_config(args.config)
    sizes = read_sizes(CELL_LEF)
    layout = read_def(args.placed)
    result = Result()
    result.check(config.get("signal_layers") == "Metal1-Metal5", "signals routed on Metal1 to Metal5 (flow: %s)"
                 % config.get("signal_layers"))
    check_utilization(result, read_def(args.start), read_def(args.spares), config, sizes)
    check_pins(result, layout, config)
    check_grid(result, layout, config)
    check_chains(result, layout, config)
    print("%s  %d failed" % ("FAIL" if result.failures else "PASS", result.failures))
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
