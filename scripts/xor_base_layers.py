#!/usr/bin/env python3
import argparse
import csv
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
MASK_PURPOSES = ("drawing", "block", "filler")

# The layer properties list these two apart from the front-end group, although the layout rules draw them with the
# wells, implants and contacts, so they are added by name
FRONT_END_EXTRA = ("PWell.drawing", "EXTBlock.drawing")

# Drawn in every standard cell of the kit, so an empty one means a wrong or empty file
REQUIRED = ("Activ", "GatPoly", "Cont", "pSD", "NWell")

TILE_UM = 200.0
THREADS = 4


def base_layers(path):
    """Mask layers from Activ through Cont as the kit's layer properties list them, and the front-end extras."""
    entries = []
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            entries.append((name, int(layer), int(datatype)))
    names = [name for name, _, _ in entries]
    for wanted in ("Activ.drawing", "Cont.drawing") + FRONT_END_EXTRA:
        if wanted not in names:
            raise SystemExit("FAIL  %s is not in the layer properties %s" % (wanted, path))
    first, last = names.index("Activ.drawing"), names.index("Cont.drawing")
    chosen = [entry for entry in entries[first:last + 1] if entry[0].split(".")[1] in MASK_PURPOSES]
    chosen += [entry for entry in entries if entry[0] in FRONT_END_EXTRA]
    return chosen


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise SystemExit("FAIL  no such file %s" % path)
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit("FAIL  %s has no cell %s (top cells: %s)"
                         % (path, top_name, ", ".join(cell.name for cell in layout.top_cells())))
    return layout, top


def placements(layout, top):
    """How many times each cell is placed under the top cell, arrays included."""
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        times = count.get(index, 0)
        if not times:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            count[child] = count.get(child, 0) + times * instance.size()
    return count


def flat_shapes(layout, top, count, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return None, 0
    total = sum(times * layout.cell(cell).shapes(index).size() for cell, times in count.items())
    return index, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="base revision GDS")
    parser.add_argument("--respin", required=True, help="respin GDS")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--report", required=True, help="CSV report to write")
    parser.add_argument("--layer-properties", default=LAYER_PROPERTIES)
    arguments = parser.parse_args()

    start = time.time()
    layers = base_layers(arguments.layer_properties)
    print("base layers: %s" % ", ".join("%s %d/%d" % entry for entry in layers))

    # READ
    base, base_top = read_layout(arguments.base, arguments.top)
    respin, respin_top = read_layout(arguments.respin, arguments.top)
    if abs(base.dbu - respin.dbu) > 1e-9:
        raise SystemExit("FAIL  database units differ: %g and %g um" % (base.dbu, respin.dbu))
    base_count = placements(base, base_top)
    respin_count = placements(respin, respin_top)
    print("read both files in %.0f s" % (time.time() - start))

    # XOR BY TILES
    # Both inputs come flat from the top cell, one tile at a time, and each tile's result is clipped to the tile so
    # that shapes across a tile edge are not counted twice
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = THREADS
    processor.tile_size(TILE_UM, TILE_UM)
    rows = []
    results = {}
    for number, (name, layer, datatype) in enumerate(layers):
        base_index, base_shapes = flat_shapes(base, base_top, base_count, layer, datatype)
        respin_index, respin_shapes = flat_shapes(respin, respin_top, respin_count, layer, datatype)
        rows.append([name, layer, datatype, base_shapes, respin_shapes])
        if base_index is None and respin_index is None:
            continue
        inputs = []
        for key, layout, top, index in (("a", base, base_top, base_index), ("b", respin, respin_top, respin_index)):
            if index is None:
                index = layout.layer(layer, datatype)
            processor.input("%s%d" % (key, number), layout, top.cell_index(), index)
            inputs.append("%s%d" % (key, number))
        results[number] = db.Region()
        processor.output("x%d" % number, results[number])
        processor.queue("_output(x%d, %s ^ %s, true)" % (number, inputs[0], inputs[1]))
    xor_start = time.time()
    processor.execute("base layer XOR")
    print("XOR of %d layers in %.0f s with %d threads" % (len(results), time.time() - xor_start, THREADS))

    # RESULTS
    failures = 0
    for number, row in enumerate(rows):
        name, layer, datatype, base_shapes, respin_shapes = row
        difference = results.get(number, db.Region())
        difference.merge()
        area = difference.area() * base.dbu * base.dbu
        shapes = difference.count()
        drawing = name.split(".")[0]
        verdict, note = "pass", ""
        if shapes:
            box = difference.bbox()
            verdict, note = "FAIL", "  within (%.3f, %.3f) (%.3f, %.3f) um" % (
                box.left * base.dbu, box.bottom * base.dbu, box.right * base.dbu, box.top * base.dbu)
        elif drawing in REQUIRED and name.endswith(".drawing") and not (base_shapes and respin_shapes):
            verdict, note = "FAIL", "  empty, but every standard cell draws it"
        if verdict == "FAIL":
            failures += 1
        print("%s  %-19s %3d/%-3d  base %10d  respin %10d  xor %12.4f um2 %6d shapes%s"
              % (verdict, name, layer, datatype, base_shapes, respin_shapes, area, shapes, note))
        row += ["%.4f" % area, shapes, verdict.lower()]

    # REPORT
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layer", "gds_layer", "gds_datatype", "base_shapes", "respin_shapes", "xor_area_um2",
                         "xor_shapes", "result"])
        writer.writerows(rows)

    print("report %s" % arguments.report)
    print("%d of %d base layers failed in %.0f s" % (failures, len(rows), time.time() - start))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
