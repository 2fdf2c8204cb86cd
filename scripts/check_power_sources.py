#!/usr/bin/env python3

import argparse
import sys
import tomllib


def read_sources(path, table):
    with open(path, "rb") as file:
        data = tomllib.load(file)
    if table:
        data = data.get(table, {})
    sources = data.get("sources")
    if not isinstance(sources, dict) or not sources:
        raise ValueError(f"{path}: no supply sources")
    points = {}
    for net, entries in sources.items():
        if not entries:
            raise ValueError(f"{path}: net {net} has no source")
        points[net] = {(layer, round(float(x), 2), round(float(y), 2)) for layer, x, y in entries}
        if len(points[net]) != len(entries):
            raise ValueError(f"{path}: net {net} lists a point twice")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration with a [power] table")
    parser.add_argument("--built", required=True, help="sources written for the routed layout")
    args = parser.parse_args()

    try:
        committed = read_sources(args.config, "power")
        built = read_sources(args.built, None)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        return 1

    failed = False
    for net in sorted(set(committed) | set(built)):
        missing = built.get(net, set()) - committed.get(net, set())
        extra = committed.get(net, set()) - built.get(net, set())
        status = "pass" if not missing and not extra else "FAIL"
        failed |= status == "FAIL"
        print(f"{status}  {net}: {len(committed.get(net, ()))} committed, {len(built.get(net, ()))} built, "
              f"{len(missing)} missing, {len(extra)} not in the layout")
        for point in sorted(missing)[:5]:
            print(f"      missing {point}")
        for point in sorted(extra)[:5]:
            print(f"      not in the layout {point}")
    if failed:
        print(f"FAIL  copy {args.built} into the [power] table of {args.config}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
