#!/usr/bin/env python3
"""Fail a global route whose final congestion report shows overflow, unless signoff/pending lists it."""

import argparse
import re
import sys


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
    parser.add_argument("log", help="the global route stage's log")
    parser.add_argument("key", help="the pending key that may list the overflow")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    with open(args.log) as log:
        text = log.read()
    reports = text.split("Final congestion report")
    if len(reports) < 2:
        print(f"FAIL  {args.log}: no final congestion report")
        return 1
    total = re.search(r"^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", reports[-1], re.MULTILINE)
    if not total:
        print(f"FAIL  {args.log}: no Total line in the final congestion report")
        return 1
    overflow = int(total.group(1))
    listed = args.key in pending_keys(args.pending)
    if overflow == 0:
        print(f"pass  {args.key}: no overflow")
        if listed:
            print(f"FAIL  {args.key} is listed in {args.pending} but nothing fails: remove the row")
            return 1
        return 0
    if listed:
        print(f"open  {args.key}: overflow on {overflow} gcell edges, listed in {args.pending}")
        return 0
    print(f"FAIL  {args.key}: overflow on {overflow} gcell edges, not listed in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
