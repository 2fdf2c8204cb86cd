#!/usr/bin/env python3
import argparse
import csv
import sys

STAGES = ["synth", "4_4_placed", "5_cts", "6_1_groute", "6_4_final"]
CLASSES = ["logic", "rebuilt", "flop", "clock_gate", "clock_tree", "port_buffer", "repair_buffer", "tie", "spare",
           "fill", "macro", "standard_cells"]
ROUTED = "6_4_final"
HEADER = ["stage", "unit", "class", "cells", "area_um2"]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path, newline="") as file:
            lines = list(csv.reader(file))
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    lines = [(number, row) for number, row in enumerate(lines, 1) if row and not row[0].startswith("#")]
    if not lines or lines[0][1] != HEADER:
        fail(f"{path}: the first row is not {','.join(HEADER)}")
    table = {}
    for number, row in lines[1:]:
        try:
            stage, unit, kind, cells, area = row
            key = (stage, unit, kind)
            if key in table:
                raise ValueError
            table[key] = (int(cells), float(area))
        except ValueError:
            fail(f"{path}:{number}: unparsable or repeated row {','.join(row)}")

    # Every stage and class, and the units adding up to the whole block
    for stage in STAGES:
        for kind in CLASSES:
            if (stage, "all", kind) not in table:
                fail(f"{path}: no row for stage {stage}, class {kind}")
            parts = [value for (other, unit, name), value in table.items()
                     if other == stage and name == kind and unit != "all"]
            cells = sum(value[0] for value in parts)
            area = sum(value[1] for value in parts)
            whole = table[stage, "all", kind]
            if cells != whole[0] or abs(area - whole[1]) > 0.01 * max(1, len(parts)):
                fail(f"{path}: stage {stage}, class {kind}: the units give {cells} cells and {area:.2f} um2, "
                     f"the block {whole[0]} and {whole[1]:.2f}")
    return table


def change(before, after):
    if before == 0:
        return "" if after == 0 else "new"
    return f"{100.0 * (after - before) / before:+.1f}%"


def print_rows(title, keys, baseline, current):
    print(title)
    print(f"{'':44} {'baseline':>22} {'current':>22}")
    print(f"{'':44} {'cells':>8} {'area um2':>13} {'cells':>8} {'area um2':>13} {'cells':>7} {'area':>7}")
    for label, key in keys:
        before = baseline.get(key, (0, 0.0))
        after = current.get(key, (0, 0.0))
        if before[0] == 0 and after[0] == 0:
            continue
        print(f"{label:44} {before[0]:8d} {before[1]:13.2f} {after[0]:8d} {after[1]:13.2f} "
              f"{change(before[0], after[0]):>7} {change(before[1], after[1]):>7}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Cell area by stage, unit and class against a baseline")
    parser.add_argument("baseline")
    parser.add_argument("current")
    parser.add_argument("--max-area-ratio", type=float)
    parser.add_argument("--fewer-repair-buffers", action="store_true")
    parser.add_argument("--key", help="the pending key that may list a miss of the checks")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    baseline = read_table(args.baseline)
    current = read_table(args.current)

    keys = [(f"{stage} {kind}", (stage, "all", kind)) for stage in STAGES for kind in CLASSES]
    print_rows("STAGE AND CLASS", keys, baseline, current)
    units = sorted({unit for stage, unit, kind in list(baseline) + list(current) if stage == ROUTED and unit != "all"})
    keys = [(f"{unit} {kind}", (ROUTED, unit, kind)) for unit in units for kind in CLASSES]
    print_rows(f"UNIT AND CLASS, {ROUTED}", keys, baseline, current)

    failed = 0
    if args.max_area_ratio is not None:
        before = baseline[ROUTED, "all", "standard_cells"][1]
        after = current[ROUTED, "all", "standard_cells"][1]
        ratio = after / before
        good = ratio <= args.max_area_ratio
        failed += not good
        print(f"{'pass' if good else 'FAIL'}  routed standard-cell area {after:.2f} um2, {ratio:.4f} of the "
              f"baseline's {before:.2f} um2, limit {args.max_area_ratio}")
    if args.fewer_repair_buffers:
        before = baseline[ROUTED, "all", "repair_buffer"][0]
        after = current[ROUTED, "all", "repair_buffer"][0]
        good = after < before
        failed += not good
        print(f"{'pass' if good else 'FAIL'}  routed repair buffers {after}, baseline {before}")
    listed = False
    if args.key:
        with open(args.pending) as pending:
            listed = any(line.split()[:1] == [args.key] for line in pending if not line.startswith("#"))
    if failed and listed:
        print(f"open  {args.key}: {failed} failed, listed in {args.pending}")
        sys.exit(0)
    if not failed and listed:
        print(f"FAIL  {args.key} is listed in {args.pending} but nothing fails: remove the row")
        sys.exit(1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
