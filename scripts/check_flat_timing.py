#!/usr/bin/env python3
"""Pass or fail the flat timing of a hierarchy from the logs of its sessions, one per corner and mode."""

import argparse
import re
import sys

NAME = r"\S+"
NUMBER = r"[+-]\d+\.\d+"
LINES = {
    "inputs": re.compile(rf"inputs( {NAME})+"),
    "linked": re.compile(r"linked cells=(?P<cells>\d+) unlinked=(?P<unlinked>\d+)"),
    "unlinked_cell": re.compile(rf"unlinked_cell {NAME}"),
    "top_parasitics": re.compile(rf"top_parasitics (?P<file>{NAME})"),
    "instance": re.compile(rf"instance (?P<instance>{NAME}) spef=(?P<file>{NAME})"),
    "clocks": re.compile(r"clocks (?P<clocks>propagated|ideal)"),
    "annotation": re.compile(
        r"annotation unannotated=(?P<unannotated>\d+) loaded_unannotated=(?P<loaded>\d+) constant=(?P<constant>\d+) "
        r"partial=(?P<partial>\d+)"
    ),
    "slack": re.compile(
        rf"slack (?P<check>setup|hold) (?P<kind>all|inside|into|out|through) (?P<instance>{NAME}) "
        rf"(?P<slack>{NUMBER}|none) (?P<start>{NAME}) (?P<end>{NAME})"
    ),
    "resources": re.compile(r"resources seconds=(?P<seconds>\d+) peak_mb=(?P<peak>\d+)"),
    "done": re.compile(r"done"),
}
ONCE = ("inputs", "linked", "top_parasitics", "clocks", "annotation", "resources", "done")
INSTANCE_CLASSES = ("inside", "into", "out", "through")
# A path through an instance from input to output pin exists only where the partition has a combinational path
OPTIONAL_CLASSES = ("through",)


def read_sessions(paths, failures):
    sessions = {}
    for path in paths:
        try:
            text = open(path, encoding="utf-8", errors="replace").read()
        except OSError as error:
            failures.append(f"cannot read {path}: {error.strerror}")
            continue
        for number, line in enumerate(text.splitlines(), 1):
            if not line.startswith("flat_timing"):
                continue
            words = line.split(" ", 3)
            if len(words) < 4:
                failures.append(f"{path}:{number}: unparsed line: {line}")
                continue
            corner, mode, rest = words[1], words[2], words[3]
            kind = rest.split(" ", 1)[0]
            pattern = LINES.get(kind)
            match = pattern.fullmatch(rest) if pattern else None
            if not match:
                failures.append(f"{path}:{number}: unparsed line: {line}")
                continue
            sessions.setdefault((corner, mode), []).append((kind, match, f"{path}:{number}"))
    return sessions


def check_session(corner, mode, lines, instances, estimate, failures, results):
    where = f"{corner} {mode}"
    kinds = [kind for kind, _, _ in lines]
    for kind in ONCE:
        if kinds.count(kind) != 1:
            failures.append(f"{where}: {kinds.count(kind)} '{kind}' lines, not one")
    first = {kind: match for kind, match, _ in reversed(lines)}

    linked = first.get("linked")
    if linked and int(linked["unlinked"]):
        failures.append(f"{where}: {linked['unlinked']} cells not linked")

    named = [match["instance"] for kind, match, _ in lines if kind == "instance"]
    if sorted(named) != sorted(instances):
        failures.append(f"{where}: parasitics read for {named or 'no instance'}, expected {instances}")

    top = first.get("top_parasitics")
    clocks = first.get("clocks")
    annotation = first.get("annotation")
    if top and top["file"] == "none" and not estimate:
        failures.append(f"{where}: the top was timed without parasitics")
    if clocks and clocks["clocks"] == "ideal" and not estimate:
        failures.append(f"{where}: the clocks were ideal")
    if top and top["file"] != "none":
        if annotation and (int(annotation["loaded"]) or int(annotation["partial"])):
            failures.append(
                f"{where}: {annotation['loaded']} loaded nets without parasitics, "
                f"{annotation['partial']} only partly annotated"
            )

    slacks = {}
    for kind, match, place in lines:
        if kind != "slack":
            continue
        key = (match["check"], match["kind"], match["instance"])
        if key in slacks:
            failures.append(f"{place}: second result for {' '.join(key)}")
        slacks[key] = match

    wanted = [(check, "all", "-") for check in ("setup", "hold")]
    wanted += [(check, kind, instance) for check in ("setup", "hold") for instance in instances
               for kind in INSTANCE_CLASSES]
    for key in sorted(set(slacks) - set(wanted)):
        failures.append(f"{where}: result for a class not asked for: {' '.join(key)}")
    for key in wanted:
        check, kind, instance = key
        label = f"{where} {check} {kind} {instance}"
        match = slacks.get(key)
        if match is None:
            failures.append(f"{label}: no result")
            continue
        if match["slack"] == "none":
            if kind in OPTIONAL_CLASSES:
                results.append(("none", label, "no such path"))
            else:
                results.append(("FAIL", label, "no timed path"))
            continue
        verdict = "pass" if float(match["slack"]) >= 0 else "FAIL"
        results.append((verdict, label, f"{match['slack']} ns  {match['start']} -> {match['end']}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="logs of the flat timing sessions")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--instances", nargs="*", default=[])
    parser.add_argument("--estimate", action="store_true",
                        help="accept a top timed without parasitics or with ideal clocks, whose figures are estimates")
    args = parser.parse_args()

    failures = []
    results = []
    sessions = read_sessions(args.logs, failures)
    wanted = [(corner, mode) for corner in args.corners for mode in args.modes]
    for key in sorted(set(sessions) - set(wanted)):
        failures.append(f"{' '.join(key)}: a session not asked for")
    estimates = set()
    for corner, mode in wanted:
        lines = sessions.get((corner, mode))
        if not lines:
            failures.append(f"{corner} {mode}: no session")
            continue
        check_session(corner, mode, lines, args.instances, args.estimate, failures, results)
        for kind, match, _ in lines:
            if kind == "resources":
                print(f"time  {corner} {mode}  {match['seconds']} s, peak {match['peak']} MB")
            if kind == "top_parasitics" and match["file"] == "none":
                estimates.add("the top has no parasitics, so its wires are ideal")
            if kind == "clocks" and match["clocks"] == "ideal":
                estimates.add("the clocks are ideal, so no skew is counted")

    for verdict, label, detail in results:
        print(f"{verdict:4}  {label}  {detail}")
    for failure in failures:
        print(f"FAIL  {failure}")
    for estimate in sorted(estimates):
        print(f"note  {estimate}: the figures are estimates")
    if args.estimate:
        print("note  the top's figures were declared estimates (--estimate), not a sign-off")
    missed = sum(verdict == "FAIL" for verdict, _, _ in results)
    failed = missed or failures
    verdict = "FAIL" if failed else "PASS as an estimate" if args.estimate else "PASS"
    print(f"flat timing {verdict}: {len(results)} results, {missed} failing or without a path, "
          f"{len(failures)} faults in the logs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
