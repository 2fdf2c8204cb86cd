#!/usr/bin/env python3

import argparse
import collections
import re
import sys

import klayout.db as db

ROUTING_KEYWORDS = {"RECT", "NEW", "MASK", "VIRTUAL"}
VIA_AFTER_POINT = re.compile(r"\)\s+([A-Za-z_]\w*)")


def def_vias(path):
    """Via uses in the routing of the DEF's NETS and SPECIALNETS sections, by via name."""
    counts = collections.Counter()
    components = None
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 3 and words[0] == "COMPONENTS" and words[2] == ";":
                components = int(words[1])
            if len(words) == 3 and words[0] in ("NETS", "SPECIALNETS") and words[2] == ";":
                section = words[0]
                continue
            if words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
                section = None
                continue
            if section:
                for name in VIA_AFTER_POINT.findall(line):
                    if name not in ROUTING_KEYWORDS:
                        counts[name] += 1
    if components is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    return counts, components


def gds_instances(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    counts = collections.Counter()
    for instance in tops[0].each_inst():
        counts[instance.cell.name] += instance.size() if instance.is_regular_array() else 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout_def", required=True, help="routed DEF that the GDS was streamed from")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell-prefix", default="sg13g2_", help="the only cells that may be placed")
    args = parser.parse_args()

    try:
        vias, components = def_vias(args.layout_def)
        placed = gds_instances(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL  {error}")
        return 1
    if not vias:
        print(f"FAIL  no via in the routing of {args.layout_def}")
        return 1

    # VIAS
    # The streamer turns each via of the DEF into an instance of a cell named after it, so every via name must
    # come out with as many instances as the DEF has uses
    failed = False
    for name, count in sorted(vias.items()):
        streamed = placed.get("VIA_" + name, 0)
        if streamed != count:
            failed = True
            print(f"FAIL  via {name}: {count} in the DEF, {streamed} in the GDS")
    print(f"{'FAIL' if failed else 'pass'}  vias: {sum(vias.values())} uses of {len(vias)} vias in the DEF, "
          f"{sum(placed.get('VIA_' + name, 0) for name in vias)} in the GDS")

    # CELLS
    others = sorted(name for name in placed if not name.startswith(("VIA_", args.cell_prefix)))
    if others:
        print(f"FAIL  placed cells other than {args.cell_prefix}*: {', '.join(others[:10])}")
    cells = sum(count for name, count in placed.items() if name.startswith(args.cell_prefix))
    cells_failed = bool(others) or cells != components
    failed |= cells_failed
    print(f"{'FAIL' if cells_failed else 'pass'}  cells: {components} components in the DEF, {cells} placed in the GDS, "
          f"{len(others)} of other kinds")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
