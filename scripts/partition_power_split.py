#!/usr/bin/env python3
"""Sign-off power of the rotation unit partition by cell kind, with its clock tree split at the clock gate.

    partition_power_split.py FINAL.def INSTANCES.tsv

FINAL.def is the partition's final layout, INSTANCES.tsv the power/instances.tsv of a sign-off power run on it.
Tree cells reached from the gate's output through the tree's buffers and inverters run only while the gate is
open; the other tree cells run on the free clock. The script exits 1 when the layout has no NETS or COMPONENTS
section or not exactly one clock gate, or when the two files name different instances.
"""
import csv
import re
import sys

KINDS = ["flops", "logic", "repair and port buffers", "clock gate", "tree below the gate", "tree on the free clock",
         "spare cells", "fill, decap and antenna cells"]


def section(text, name, path):
    start, end = text.find(f"\n{name} "), text.find(f"END {name}")
    if start < 0 or end < start:
        sys.exit(f"FAIL  {path} has no {name} section")
    return text[start:end]


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    def_path, instances_path = argv
    text = open(def_path).read().replace("\\", "")  # escapes differ between the DEF and the timer's names
    master = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS", def_path), re.M))
    pins = {}
    driven = {}
    for block in section(text, "NETS", def_path).split(";"):
        name = re.search(r"-\s+(\S+)", block)
        if not name:
            continue
        pins[name[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)
        for instance, pin in pins[name[1]]:
            if pin in ("X", "Y", "GCLK"):
                driven[(instance, pin)] = name[1]

    gates = [instance for instance, cell in master.items() if re.match(r"sg13g2_s?lgcp_", cell)]
    if len(gates) != 1:
        sys.exit(f"FAIL  {def_path} holds {len(gates)} clock gates, not one")
    below = set()
    front = [driven[(gates[0], "GCLK")]]
    while front:
        net = front.pop()
        for instance, pin in pins.get(net, []):
            if pin == "A" and instance.startswith("clkbuf") and instance not in below:
                below.add(instance)
                output = driven.get((instance, "Y" if "_inv_" in master[instance] else "X"))
                if output:
                    front.append(output)

    with open(instances_path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        row["instance"] = row["instance"].replace("\\", "")
    named = {row["instance"] for row in rows}
    if named != set(master):
        sys.exit(f"FAIL  {instances_path} and {def_path} name different instances "
                 f"({len(named - set(master))} and {len(set(master) - named)} apart)")

    power = {kind: [0, 0.0] for kind in KINDS}
    leakage = 0.0
    for row in rows:
        name, cell = row["instance"], row["cell"]
        if name.startswith("spare_"):
            kind = "spare cells"
        elif name.startswith("clkbuf"):
            kind = "tree below the gate" if name in below else "tree on the free clock"
        elif name == gates[0]:
            kind = "clock gate"
        elif re.match(r"sg13g2_s?df", cell):
            kind = "flops"
        elif re.match(r"sg13g2_(fill|decap|antenna)", cell):
            kind = "fill, decap and antenna cells"
        elif re.match(r"sg13g2_(buf|inv|dlygate)", cell) and not re.match(r"^_\d+_$", name) and "." not in name:
            kind = "repair and port buffers"
        else:
            kind = "logic"
        power[kind][0] += 1
        power[kind][1] += float(row["total_w"])
        leakage += float(row["leakage_w"])

    print(f"{'kind':<32} {'cells':>7} {'mW':>8}")
    for kind in KINDS:
        print(f"{kind:<32} {power[kind][0]:7d} {1e3 * power[kind][1]:8.3f}")
    print(f"{'total':<32} {len(rows):7d} {1e3 * sum(watts for _, watts in power.values()):8.3f}")
    print(f"leakage {1e3 * leakage:.4f} mW")


if __name__ == "__main__":
    main(sys.argv[1:])
