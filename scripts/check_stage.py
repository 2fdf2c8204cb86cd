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


def check_memory_lead(log_text, log_name):
    leads = re.findall(r"^memory lead (\S+) (-?[0-9.]+) ns over (\d+) registers, least ([0-9.]+) ns$", log_text, re.MULTILINE)
    if not leads:
        print(f"FAIL  {log_name}: no 'memory lead' lines to read")
        return 1
    # The report is printed more than once in a stage: the last one of each memory counts
    last = {}
    for name, lead, registers, least in leads:
        last[name] = (float(lead), int(registers), float(least))
    failed = 0
    for name, (lead, registers, least) in sorted(last.items()):
        if registers == 0 or lead < least:
            print(f"FAIL  memory lead {name}: {lead:.3f} ns over {registers} registers, least {least:.3f} ns")
            failed = 1
    worst = min(last.items(), key=lambda item: item[1][0])
    print(f"{'FAIL' if failed else 'pass'}  memory lead of {len(last)} memories: least {worst[1][0]:.3f} ns ({worst[0]})")
    return failed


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
    parser.add_argument("--memory-lead", action="store_true", help="also hold each memory's clock lead to its least")
    parser.add_argument("--path-from", action="append", default=[], help="print the slack line of paths from this port")
    args = parser.parse_args()

    with open(args.log) as log:
        text = log.read()
    worst = last_figure(text, "worst slack max")
    total = last_figure(text, "tns max")
    if worst is None or total is None:
        print(f"FAIL  {args.log}: no 'worst slack max' and 'tns max' lines to read")
        return 1

    failed = 0
    if args.memory_lead:
        failed = check_memory_lead(text, args.log)
    for port in args.path_from:
        values = re.findall(rf"^slack from {re.escape(port)}\s+(-?[0-9.]+)\s*$", text, re.MULTILINE)
        if not values:
            print(f"FAIL  {args.log}: no 'slack from {port}' line to read")
            failed = 1
        else:
            print(f"note  {args.key}: paths from {port} have {float(values[-1]):.3f} ns")

    listed = args.key in pending_keys(args.pending)
    if failed:
        return 1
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
