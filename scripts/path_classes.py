#!/usr/bin/env python3
"""Group a stage's failing endpoints by unit and path class."""
import argparse
import csv
import re
import sys
from collections import defaultdict


def unit_of(name):
    parts = re.sub(r"\[\d+\]", "[*]", name).split(".")
    if parts[0] == "u_jacobi" and len(parts) > 2:
        return ".".join(parts[:2])
    if parts[0].startswith("g_lane") and len(parts) > 2:
        return "g_lane[*]"
    return parts[0] if len(parts) > 1 else "ports"


def path_class(row):
    start, end = row["start_kind"], row["end_kind"]
    if start == "memory":
        return "memory read"
    if end == "memory":
        return "memory write"
    if start == "port":
        return "input port"
    if end == "port":
        return "output port"
    return "register to register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="CSV written by flow/path_classes.tcl")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    with open(args.endpoints, newline="") as file:
        rows = list(csv.DictReader(file))
    groups = defaultdict(list)
    for row in rows:
        try:
            slack = float(row["slack"])
            cells = int(row["cells"])
        except (KeyError, ValueError):
            sys.exit(f"unreadable row in {args.endpoints}: {row}")
        key = (path_class(row), unit_of(row["start"]), unit_of(row["end"]))
        groups[key].append((slack, cells))

    print(args.title)
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - path class")
    print("     - from")
    print("     - to")
    print("     - endpoints")
    print("     - worst slack (ns)")
    print("     - cells on the worst path")
    for key, items in sorted(groups.items(), key=lambda entry: min(entry[1])[0]):
        worst = min(items)
        print(f"   * - {key[0]}")
        print(f"     - ``{key[1]}``")
        print(f"     - ``{key[2]}``")
        print(f"     - {len(items)}")
        print(f"     - {worst[0]:+.3f}")
        print(f"     - {worst[1]}")
    print()
    print(f"{len(rows)} failing endpoints in {len(groups)} classes.")


if __name__ == "__main__":
    main()
