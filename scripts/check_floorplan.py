#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
LEFS = [
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
    os.path.join(PLATFORM, "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
]
DUAL = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SINGLE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
FLOP = re.compile(r"sg13g2_sdfrbp")


class Result:
    def __init__(self):
        self.passes = 0
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def read_config(path):
    """The plain 'set NAME VALUE' lines of the flow's settings."""
    config = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2).strip("{}")
            words = value.split()
            try:
                numbers = [float(word) for word in words]
                config[match.group(1)] = numbers[0] if len(numbers) == 1 else numbers
            except ValueError:
                config[match.group(1)] = value
    return config


def read_lefs(paths):
    """Size of each master and direction of each of its pins."""
    sizes, directions = {}, defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, directions


def statements(lines):
    """The statements of a DEF section, each up to its semicolon."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "obstructions": [],
              "special": [], "nets": {}}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, count, step))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section, body = words[0], []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
            elif section:
                body.append(line.strip())
    return design


def parse_section(design, section, body):
    for text in statements(body):
        if not text.startswith("-"):
            continue
        words = text.split()
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            design["components"][words[1]] = {
                "master": words[2],
                "at": (float(place.group(2)), float(place.group(3))) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\w+)", text)
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            if layer and place:
                design["pins"][words[1]] = {
                    "layer": layer.group(1),
                    "at": (float(place.group(2)), float(place.group(3))),
                    "use": use.group(1) if use else "SIGNAL",
                    "direction": direction.group(1) if direction else None,
                }
        elif section == "BLOCKAGES":
            rect = [float(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for value in value]
            if words[1] == "PLACEMENT":
                design["blockages"].append(rect)
            elif words[1] == "LAYER":
                design["obstructions"].append((words[2], rect))
        elif section == "SPECIALNETS":
            design["special"].append(text)
        elif section == "NETS":
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", text)


def plain(name):
    return name.replace("\\", "")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def intersection(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


class Layout:
    def __init__(self, design, sizes):
        self.design = design
        self.sizes = sizes
        self.dbu = design["dbu"]
        self.die = [value / self.dbu for value in design["die"]]
        self.cells = []
        self.macros = []
        self.total_cell_area = 0.0
        for name, component in design["components"].items():
            width, height = sizes.get(component["master"], (0.0, 0.0))
            if component["master"] not in (DUAL, SINGLE):
                self.total_cell_area += width * height
            if component["at"] is None:
                continue
            x, y = (value / self.dbu for value in component["at"])
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + width, y + height)
            entry = {"name": name, "master": component["master"], "box": box, "orient": component["orient"]}
            (self.macros if component["master"] in (DUAL, SINGLE) else self.cells).append(entry)
        self.rows = []
        site_height = sizes["sg13g2_inv_1"][1]
        for x, y, count, step in design["rows"]:
            x, y, step = x / self.dbu, y / self.dbu, step / self.dbu
            self.rows.append((x, y, x + count * step, y + site_height))
        self.blockages = [[value / self.dbu for value in rect] for rect in design["blockages"]]

    def free_area(self, region):
        total = 0.0
        for row in self.rows:
            piece = intersection(row, region)
            if not piece:
                continue
            total += area(piece)
            for blockage in self.blockages:
                covered = intersection(piece, blockage)
                if covered:
                    total -= area(covered)
        return total

    def cell_area(self, region):
        total = 0.0
        for cell in self.cells:
            box = cell["box"]
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if region[0] <= x < region[2] and region[1] <= y < region[3]:
                total += area(box)
        return total

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


def lane_of(name):
    return int(re.search(r"(\d+)", plain(name)).group(1))


def is_imaginary(name):
    return re.search(r"imag|_im[._]|\.im[._]|_im$", plain(name)) is not None


def regions(layout, config):
    core = layout.core()
    duals = [macro for macro in layout.macros if macro["master"] == DUAL]
    singles = [macro for macro in layout.macros if macro["master"] == SINGLE]
    column = (min(m["box"][0] for m in duals), min(m["box"][1] for m in duals),
              max(m["box"][2] for m in duals), max(m["box"][3] for m in duals))
    found = {}
    for lane in range(4):
        pair = [m for m in duals if lane_of(m["name"]) == lane]
        below = [m for m in pair if is_imaginary(m["name"])]
        above = [m for m in pair if not is_imaginary(m["name"])]
        if below and above:
            found["lane %d channel" % lane] = (column[0], below[0]["box"][3], column[2], above[0]["box"][1])
    lower = sorted((m for m in singles if m["orient"] == "FS"), key=lambda m: m["box"][0])
    upper = sorted((m for m in singles if m["orient"] == "N"), key=lambda m: m["box"][0])
    strip = float(config["lane_write_strip"])
    east = float(config["east_strip"])
    found["west corridor"] = (core[0], column[1], column[0], core[3])
    found["lane-write strip"] = (column[2], column[1], column[2] + strip, core[3])
    found["jacobi array"] = (column[2] + strip, column[1], core[2] - east, core[3])
    found["east strip"] = (core[2] - east, core[1], core[2], core[3])
    if len(lower) == 2 and len(upper) == 2:
        for index, side in enumerate(("west", "east")):
            found["snapshot channel %s" % side] = (lower[index]["box"][0], lower[index]["box"][3],
                                                   lower[index]["box"][2], upper[index]["box"][1])
        found["loader gap"] = (lower[0]["box"][2], core[1], lower[1]["box"][0], column[1])
        found["south-east corner"] = (lower[1]["box"][2], core[1], core[2] - east, column[1])
    return found


def check_outline(result, layout, config):
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    result.check(width * height <= float(config["max_die_area"]),
                 "outline %.1f x %.1f um, %.3f mm2, at most %.1f mm2"
                 % (width, height, width * height / 1e6, float(config["max_die_area"]) / 1e6))
    result.check(0.8 <= width / height <= 1.25, "aspect ratio %.2f, near square (0.8 to 1.25)" % (width / height))
    for name, found in (("die_box", layout.die), ("core_box", layout.core())):
        fixed = config[name]
        result.check(all(abs(a - b) < 0.005 for a, b in zip(found, fixed)),
                     "%s %s, fixed at %s" % (name.replace("_box", ""), " ".join("%.2f" % v for v in found),
                                             " ".join("%.2f" % v for v in fixed)))


def check_macros(result, layout):
    duals = [m for m in layout.macros if m["master"] == DUAL]
    singles = [m for m in layout.macros if m["master"] == SINGLE]
    result.check(len(duals) == 8 and len(singles) == 4,
                 "%d accumulator and %d snapshot macros placed, of 8 and 4" % (len(duals), len(singles)))
    for macro in duals:
        wanted = "FS" if is_imaginary(macro["name"]) else "N"
        result.check(macro["orient"] == wanted, "%s is %s, wanted %s (pins facing its lane channel)"
                     % (plain(macro["name"]), macro["orient"], wanted))
    for lane in range(4):
        pair = [m for m in duals if lane_of(m["name"]) == lane]
        below = [m for m in pair if is_imaginary(m["name"])]
        above = [m for m in pair if not is_imaginary(m["name"])]
        result.check(len(below) == 1 and len(above) == 1 and below[0]["box"][3] < above[0]["box"][1],
                     "lane %d: imaginary macro below its channel, real macro above" % lane)
    bottoms = sorted({round(m["box"][1], 2) for m in singles})
    for macro in singles:
        wanted = "FS" if round(macro["box"][1], 2) == bottoms[0] else "N"
        result.check(macro["orient"] == wanted, "%s is %s, wanted %s (pins facing the snapshot channel)"
                     % (plain(macro["name"]), macro["orient"], wanted))
    boxes = [m["box"] for m in layout.macros]
    clashes = sum(1 for i in range(len(boxes)) for j in range(i) if overlap(boxes[i], boxes[j]))
    result.check(clashes == 0, "no two macros overlap (%d do)" % clashes)


def segments(text, dbu):
    """Rectangles of the wires and points of the vias of one special net."""
    shapes, vias = [], []
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        match = re.match(r"\s*(\w+)\s+(\d+)", part)
        if not match:
            continue
        layer, width = match.group(1), float(match.group(2)) / dbu
        points, last = [], None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
            x = last[0] if x == "*" else float(x) / dbu
            y = last[1] if y == "*" else float(y) / dbu
            last = (x, y)
            points.append(last)
        for start, end in zip(points, points[1:]):
            half = width / 2
            shapes.append((layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                   max(start[0], end[0]) + half, max(start[1], end[1]) + half)))
        tail = part.split(")")[-1].split()
        if tail and points:
            vias.append((tail[0], points[-1]))
    return shapes, vias


def check_keepout(result, layout, config):
    left, bottom, right, top = config["monitor_box"]
    halo = float(config["monitor_halo"])
    keepout = (left - halo, bottom - halo, right + halo, top + halo)
    inside = [c["name"] for c in layout.cells + layout.macros if overlap(c["box"], keepout)]
    result.check(not inside, "no cell in the monitor keep-out (%d are, such as %s)"
                 % (len(inside), plain(inside[0]) if inside else "none"))
    covered = any(intersection(b, keepout) == keepout for b in layout.blockages)
    result.check(covered, "a placement blockage covers the keep-out %s" % (keepout,))
    for layer in config["monitor_layers"].split():
        held = any(name == layer and intersection([v / layout.dbu for v in rect], keepout) == keepout
                   for name, rect in layout.design["obstructions"])
        result.check(held, "a routing blockage covers the keep-out on %s" % layer)
    crossing = 0
    for text in layout.design["special"]:
        shapes, vias = segments(text, layout.dbu)
        crossing += sum(1 for layer, box in shapes if overlap(box, keepout))
        crossing += sum(1 for via, (x, y) in vias if keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3])
    result.check(crossing == 0, "no supply wire or via in the keep-out (%d are)" % crossing)


def check_pins(result, layout, config):
    die = layout.die
    pitch = float(config["pin_pitch"])

    def edge(pin):
        x, y = (value / layout.dbu for value in pin["at"])
        distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]),
                     "north": abs(die[3] - y)}
        return min(distances, key=distances.get)

    wanted = [(r"chn_|clk$|rst_n$", "west"), (r"rpt_|reg_", "east"), (r"scan_", "north")]
    signal = {name: pin for name, pin in layout.design["pins"].items() if pin["use"] != "POWER"
              and pin["use"] != "GROUND"}
    for pattern, side in wanted:
        names = [name for name in signal if re.match(pattern, name)]
        wrong = [name for name in names if edge(signal[name]) != side]
        result.check(names and not wrong, "%d ports %s on the %s edge (%d elsewhere%s)"
                     % (len(names), pattern, side, len(wrong), ", such as " + wrong[0] if wrong else ""))
    order = [signal["chn_data[%d]" % bit]["at"][1] for bit in range(200) if "chn_data[%d]" % bit in signal]
    result.check(len(order) == 200 and all(a < b for a, b in zip(order, order[1:])),
                 "chn_data in beam order from south to north")
    middle = (die[1] + die[3]) / 2
    for name in ("clk", "rst_n"):
        y = signal[name]["at"][1] / layout.dbu if name in signal else -1
        result.check(abs(y - middle) <= 4 * pitch, "%s at %.1f um, by the middle of the west edge (%.1f um)"
                     % (name, y, middle))
    high = [name for name, pin in signal.items() if pin["layer"] not in ("Metal2", "Metal3", "Metal4", "Metal5")]
    result.check(not high, "every signal pin on Metal2 to Metal5 (%d are not)" % len(high))


def check_layers(result, layout, config):
    result.check(config.get("signal_layers") == "Metal1-Metal5", "signals routed on Metal1 to Metal5 (flow: %s)"
                 % config.get("signal_layers"))
    top = 0
    for text in layout.design["special"]:
        shapes, vias = segments(text, layout.dbu)
        top += sum(1 for layer, box in shapes if layer == "TopMetal2")
        top += sum(1 for via, point in vias if "TopVia2" in via or "TopMetal2" in via)
    result.check(top == 0, "nothing of the grid on TopMetal2 (%d shapes)" % top)
    supply = [pin for pin in layout.design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    result.check(supply and all(pin["layer"] == "TopMetal1" for pin in supply),
                 "%d supply pins, all on TopMetal1" % len(supply))


def check_utilization(result, layout, config, start):
    target = float(config["target_utilization"])
    limit = float(config["region_utilization_max"])
    if start is not None:
        core = start.core()
        used = start.total_cell_area / start.free_area(core)
        result.check(abs(used - target) <= 0.02, "starting utilization %.1f%%, target %.0f%%"
                     % (100 * used, 100 * target))
    core = layout.core()
    used = layout.cell_area(core) / layout.free_area(core)
    result.check(used <= limit, "placed utilization %.1f%% of the free core, at most %.0f%%"
                 % (100 * used, 100 * limit))
    for name, box in sorted(regions(layout, config).items()):
        free = layout.free_area(box)
        if free <= 0:
            continue
        share = layout.cell_area(box) / free
        result.check(share <= limit, "region %-20s %6.1f%% of %9.0f um2" % (name, 100 * share, free))


def check_scan(result, layout, directions, config):
    design = layout.design
    master = {name: component["master"] for name, component in design["components"].items()}
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def driver(net):
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif directions.get(master.get(instance), {}).get(pin) == "OUTPUT":
                return (instance, pin)
        return None

    def trace(net, seen=None):
        """The flop output or input port that drives a net, through buffers and inverters."""
        for _ in range(64):
            if seen is not None:
                seen.append(net)
            found = driver(net)
            if found is None or found[0] == "PIN" or not BUFFER.match(master[found[0]]):
                return found
            net = net_of.get((found[0], "A"))
        return None

    def clock_port(instance):
        pin = "CLK"
        for _ in range(64):
            found = trace(net_of.get((instance, pin)))
            if found is None or found[0] == "PIN":
                return found[1] if found else None
            instance = found[0]
            pin = "CLK" if "CLK" in directions[master[instance]] else "A"
        return None

    flops = [name for name, cell in master.items() if FLOP.match(cell)]
    following, firsts = {}, {}
    for flop in flops:
        found = trace(net_of.get((flop, "SCD")))
        if found is None:
            continue
        if found[0] == "PIN":
            firsts[found[1]] = flop
        else:
            following[found[0]] = flop

    chained = set()
    sync = re.compile(config["sync_first_stage"])
    for chain in range(16):
        port_in, port_out = "scan_in[%d]" % chain, "scan_out[%d]" % chain
        flop, members = firsts.get(port_in), []
        while flop and flop not in chained:
            chained.add(flop)
            members.append(flop)
            flop = following.get(flop)
        tail = trace(net_of.get(("PIN", port_out)))
        last = members[-1] if members else None
        result.check(last is not None and tail == (last, "Q"),
                     "chain %d: %d flops from %s to %s" % (chain, len(members), port_in, port_out))
        clocks = {str(clock_port(flop)) for flop in members}
        result.check(clocks == ({"reg_clk"} if chain == 15 else {"clk"}),
                     "chain %d shifts on %s alone" % (chain, ", ".join(sorted(clocks))))
        result.check(last is not None and not sync.search(plain(last)),
                     "chain %d ends on %s, no synchronizer's first stage" % (chain, plain(str(last))))
    result.check(len(chained) == len(flops), "%d of %d flops are on a chain" % (len(chained), len(flops)))

    # Buffer tree of the scan enable
    def loads(net):
        return sum(1 for instance, pin in design["nets"].get(net, [])
                   if instance != "PIN" and directions.get(master.get(instance), {}).get(pin) == "INPUT")

    reached, tree = 0, set()
    for flop in flops:
        seen = []
        reached += trace(net_of.get((flop, "SCE")), seen) == ("PIN", "scan_en")
        tree.update(seen)
    result.check(reached == len(flops), "%d of %d scan enables reach scan_en" % (reached, len(flops)))
    widest = max((loads(net) for net in tree), default=0)
    result.check(0 < widest <= 8, "the scan enable is a tree of %d nets with at most %d loads each (limit 8)"
                 % (len(tree), widest))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="the placed DEF")
    parser.add_argument("--config", required=True, help="the flow's settings (flow/config.tcl)")
    parser.add_argument("--start", help="the DEF of the floorplan with scan flops, for the starting utilization")
    args = parser.parse_args()

    config = read_config(args.config)
    sizes, directions = read_lefs(LEFS)
    layout = Layout(read_def(args.placed), sizes)
    start = Layout(read_def(args.start), sizes) if args.start else None

    result = Result()
    check_outline(result, layout, config)
    check_macros(result, layout)
    check_keepout(result, layout, config)
    check_pins(result, layout, config)
    check_layers(result, layout, config)
    check_utilization(result, layout, config, start)
    check_scan(result, layout, directions, config)
    print("%d passed, %d failed" % (result.passes, result.failures))
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
