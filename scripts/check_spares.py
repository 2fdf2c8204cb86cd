#!/usr/bin/env python3
"""Hold the spare cells of a placed or routed DEF to their share and reach, and write the spare-cell map."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
CELL_LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIES = {"tielo", "tiehi"}


def spare_kind(master):
    """A kind is the cell's name without its drive, with the drive appended where it is not 1 (buf4)."""
    name, drive = re.match(r"^sg13g2_(.*)_(\d+)$", master).groups()
    return name if drive == "1" else name + drive
FILLER = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def read_config(path):
    """The plain 'set NAME VALUE' lines of the flow's settings."""
    config = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            config[match.group(1)] = match.group(2).strip("{}")
    return config


def read_lef(path):
    """Size and input pins of each cell."""
    sizes, inputs = {}, defaultdict(list)
    master = pin = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))
        elif len(words) >= 2 and words[0] == "PIN" and master:
            pin = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and pin and words[1] == "INPUT":
            inputs[master].append(pin)
        elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
    return sizes, inputs


def statements(handle, section):
    """The statements of one DEF section, each joined up to its semicolon; routing is dropped."""
    inside = False
    text = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == section:
                inside = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path, sizes):
    components = {}
    connections = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                dbu = float(line.split()[3])
                break
        for text in statements(handle, "COMPONENTS"):
            words = text.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if not place:
                continue
            width, height = sizes.get(words[2], (0.0, 0.0))
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = float(place.group(2)) / dbu + width / 2
            y = float(place.group(3)) / dbu + height / 2
            components[words[1]] = (words[2], x, y)
        for text in statements(handle, "NETS"):
            head = text.split(" + ")[0]
            name = head.split()[1]
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                connections[instance].append((pin, name))
    return components, connections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--map", required=True, help="spare-cell map to write (CSV)")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    config = read_config(arguments.config)
    reach = float(config["spare_reach"])
    least_share = float(config["spare_share_least"])
    gate_kinds = {spare_kind(master) for master in config["spare_gates"].split()}
    kinds = gate_kinds | {"flop"}

    sizes, inputs = read_lef(CELL_LEF)
    components, connections = read_def(arguments.def_file, sizes)
    clusters = defaultdict(list)
    ties = {}
    cells = []
    instances = 0
    for name, (master, x, y) in components.items():
        if FILLER.match(master):
            continue
        instances += 1
        match = SPARE.match(name.replace("\\", ""))
        if match and match.group(2) in TIES:
            ties[name] = master
        elif match:
            clusters[int(match.group(1))].append((name, match.group(2), master, x, y))
        if master.startswith("sg13g2_"):
            cells.append((name, x, y))

    failures = 0

    def check(ok, text):
        nonlocal failures
        print(("pass  " if ok else "FAIL  ") + text)
        failures += 0 if ok else 1

    # SHARE
    spares = sum(len(members) for members in clusters.values())
    share = spares / instances if instances else 0.0
    check(share >= least_share, "%d spare cells in %d clusters are %.2f%% of %d instances, at least %.1f%%"
          % (spares, len(clusters), 100 * share, instances, 100 * least_share))

    # CONTENTS AND TIES
    incomplete = [index for index, members in clusters.items() if not kinds <= {kind for _, kind, _, _, _ in members}]
    check(not incomplete, "every cluster holds %s (%d do not, such as %s)"
          % (", ".join(sorted(kinds)), len(incomplete), incomplete[:3]))
    tied_nets = set()
    for name in ties:
        tied_nets.update(net for pin, net in connections[name] if pin in ("L_LO", "L_HI"))
    loose = []
    for members in clusters.values():
        for name, kind, master, _, _ in members:
            pins = dict(connections[name])
            wanted = ("D", "RESET_B") if kind == "flop" else inputs[master]
            loose.extend("%s/%s" % (name, pin) for pin in wanted if pins.get(pin) not in tied_nets)
    check(not loose, "every spare input is tied (%d are not, such as %s)" % (len(loose), loose[:3]))

    # REACH
    centres = {}
    for index, members in clusters.items():
        centres[index] = (sum(m[3] for m in members) / len(members), sum(m[4] for m in members) / len(members))
    points = list(centres.values())
    bucket = reach / 2
    grid = defaultdict(list)
    for x, y in points:
        grid[(int(x // bucket), int(y // bucket))].append((x, y))
    far = []
    worst = 0.0
    for name, x, y in cells:
        i, j = int(x // bucket), int(y // bucket)
        best = min((abs(x - px) + abs(y - py)
                    for di in range(-2, 3) for dj in range(-2, 3) for px, py in grid.get((i + di, j + dj), ())),
                   default=float("inf"))
        worst = max(worst, best)
        if best > reach:
            far.append(name)
    worst_text = "%.1f um" % worst if worst <= 2 * reach else "over %.0f um" % (2 * reach)
    check(not far, "every one of %d standard cells lies within %.0f um of a cluster's centre (worst %s, "
          "%d beyond, such as %s)" % (len(cells), reach, worst_text, len(far), far[:3]))

    # MAP
    os.makedirs(os.path.dirname(os.path.abspath(arguments.map)), exist_ok=True)
    with open(arguments.map, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cluster", "cell", "type", "x_um", "y_um"])
        for index in sorted(clusters):
            for name, kind, master, x, y in sorted(clusters[index]):
                writer.writerow([index, name, master, "%.2f" % x, "%.2f" % y])
    print("spare-cell map %s" % arguments.map)

    print("%d failed" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
