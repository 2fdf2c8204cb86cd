#!/usr/bin/env python3
"""Fail a layout stage whose last reported slack is negative, unless signoff/pending lists it."""

import argparse
import re
import sys


def last_figure(log_text, label):
    values = re.findall(rf"^{label}\s+(-?[0-9.]+)\s*$", log_text, re.MULTILINE)
    if not values:
        return None
    return float(values[-1])


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="the stage's log")
    parser.add_argument("key", help="the pending key that may list a miss of this stage")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    with open(args.log) as log:
        text = log.read()
    worst = last_figure(text, "worst slack max")
    total = last_figure(text, "tns max")
    if worst is None or total is None:
        print(f"FAIL  {args.log}: no 'worst slack max' and 'tns max' lines to read")
        return 1

    listed = args.key in pending_keys(args.pending)
    if worst >= 0:
        print(f"pass  {args.key}: worst slack {worst:.3f} ns, tns {total:.3f} ns")
        if listed:
            print(f"FAIL  {args.key} is listed in {args.pending} but nothing fails: remove the row")
            return 1
        return 0
    if listed:
        print(f"open  {args.key}: worst slack {worst:.3f} ns, tns {total:.3f} ns, listed in {args.pending}")
        return 0
    print(f"FAIL  {args.key}: worst slack {worst:.3f} ns, tns {total:.3f} ns, not listed in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
