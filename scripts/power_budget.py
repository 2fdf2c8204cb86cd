#!/usr/bin/env python3
"""The derivative's power budget from release 1.2's sign-off power, term by term.

Release 1.2's sign-off power is split by unit and cell class with the power estimate's instance report of its
final stage (POWER_SCOPES naming the rotation unit, the store and the control). A unit that keeps release 1.2's
RTL and place is scaled by the two workloads' activity: its gated flops and clock gates by the share of clock
edges that its gates pass, its logic and buffers by its toggle rate. The store, the control, the snapshot
buffer and the clock tree are scaled class by class by the power estimate of the derivative's clock-tree stage
against release 1.2's. The rotation unit is the partition's own sign-off power, counted twice. The script exits
1 on an input that it cannot read or that lacks a unit or class that the budget needs.
"""
import argparse
import csv
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from activity_by_scope import read  # noqa: E402

RTL_SCALED = {                      # term: top-level units
    "accumulator lanes, with their 8 memories": ["g_lane[0]", "g_lane[1]", "g_lane[2]", "g_lane[3]"],
    "ingest, accumulator control": ["u_ingest", "u_acc_ctrl"],
    "excess test, registers, register port, report FIFO, reset synchronizers":
        ["u_excess", "u_regs", "u_reg_port", "u_report_fifo", "u_core_reset_sync", "u_reg_reset_sync"],
}
LAYOUT_SCALED = {                   # term: groups of units of the estimate's report, each group scaled as one
    "snapshot buffer": [["u_snapshot"]],
    "Jacobi control": [["u_jacobi.u_ctrl"]],
    "matrix store, result registers, buses to the partitions": [["u_jacobi.u_store", "u_jacobi"]],
    "top clock tree": [["(clock tree)"], ["(clock tree of u_jacobi.u_store)"]],
    "top spare cells": [["(spare cells)"]],
}
UNIT = ["u_jacobi.gen_unit[0].u_unit", "(clock tree of u_jacobi.gen_unit[0].u_unit)"]

# Margins in mW, each argued in the specification's section on the derivative's power
MARGINS = {
    "accumulator lanes, with their 8 memories": 1.00,
    "ingest, accumulator control": 0.08,
    "excess test, registers, register port, report FIFO, reset synchronizers": 0.10,
    "snapshot buffer": 0.40,
    "Jacobi control": 0.25,
    "matrix store, result registers, buses to the partitions": 2.20,
    "top clock tree": 0.80,
    "top spare cells": 0.30,
}
PARTITION_MARGIN = 0.60

# Below this a class of release 1.2's estimate gives no ratio, and the estimates' difference is added instead
LEAST_MW = 0.05


def fail(text):
    sys.exit(f"FAIL  {text}")


def rows_of(path, needed):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if any(column not in (reader.fieldnames or []) for column in needed):
                fail(f"{path} lacks one of the columns {', '.join(needed)}")
            return list(reader)
    except OSError as error:
        fail(str(error))


def by_unit_and_class(rows, power=None):
    """{(unit, class): mW}, with each instance's power from its own row or from POWER."""
    found = {}
    for row in rows:
        name = row["instance"].replace("\\", "")
        if power is not None and name not in power:
            fail(f"{name} has a class but no sign-off power")
        watts = power[name] if power is not None else float(row["total_w"])
        key = (row["unit"], row["class"])
        found[key] = found.get(key, 0.0) + 1e3 * watts
    return found


def activity(path):
    signals, seconds = read(path)
    clock = signals.get(((), "clk"))
    if not clock or not clock.get("TC"):
        fail(f"{path} has no toggling clk")
    return signals, seconds, clock["TC"] / 2


def toggle_rate(run, unit):
    signals, seconds, _ = run
    parts = tuple(unit.split("."))
    total = [counts.get("TC", 0) for (where, name), counts in signals.items()
             if where[:len(parts)] == parts and name not in ("clk", "gclk")]
    if not total:
        fail(f"the activity has no signal under {unit}")
    return sum(total) / seconds


def gate_share(run, unit):
    """Clock edges passed by the unit's gates, summed, per clk edge; None where the unit has no gate."""
    signals, _, edges = run
    parts = tuple(unit.split("."))
    passed = [counts.get("TC", 0) / 2 for (where, name), counts in signals.items()
              if name == "gclk" and where[:len(parts)] == parts and where[-1].endswith("gate")]
    return sum(passed) / edges if passed else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release-classes", required=True, help="estimate's report of release 1.2's final stage")
    parser.add_argument("--release-power", required=True, help="sign-off power/instances.tsv of release 1.2")
    parser.add_argument("--release-stage", required=True, help="estimate's report of release 1.2's clock-tree stage")
    parser.add_argument("--derivative-stage", required=True, help="estimate's report of the derivative's clock-tree stage")
    parser.add_argument("--release-activity", required=True, help="one-unit workload SAIF")
    parser.add_argument("--derivative-activity", required=True, help="two-unit workload SAIF")
    parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off power run")
    arguments = parser.parse_args()

    power = {row["instance"].replace("\\", ""): float(row["total_w"])
             for row in rows_of(arguments.release_power, ["instance", "total_w"])}
    signed = by_unit_and_class(rows_of(arguments.release_classes, ["instance", "class", "unit"]), power)
    if abs(sum(signed.values()) - 1e3 * sum(power.values())) > 1e-6:
        fail("the release's classes and its sign-off instance list do not cover the same instances")
    stage_release = by_unit_and_class(rows_of(arguments.release_stage, ["instance", "class", "unit", "total_w"]))
    stage_derivative = by_unit_and_class(rows_of(arguments.derivative_stage, ["instance", "class", "unit", "total_w"]))
    one, two = activity(arguments.release_activity), activity(arguments.derivative_activity)
    try:
        partition = json.load(open(arguments.partition))["figures"]["power_mw"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{arguments.partition} gives no power_mw ({error})")

    terms = []
    for term, units in RTL_SCALED.items():
        before = after = 0.0
        for unit in units:
            toggles = toggle_rate(two, unit) / toggle_rate(one, unit)
            shares = gate_share(one, unit), gate_share(two, unit)
            gates = shares[1] / shares[0] if shares[0] else 1.0
            for (owner, kind), mw in signed.items():
                if owner != unit:
                    continue
                before += mw
                if kind in ("flops, gated", "clock gates"):
                    after += mw * gates
                elif kind in ("other logic", "repair buffers"):
                    after += mw * toggles
                else:
                    after += mw
        if before == 0:
            fail(f"release 1.2 has no power in {term}")
        terms.append((term, before, after))

    for term, groups in LAYOUT_SCALED.items():
        before = after = 0.0
        for units in groups:
            if not any(owner in units for owner, _ in stage_derivative):
                fail(f"the derivative's stage has no power in {', '.join(units)}")
            kinds = {kind for owner, kind in list(signed) + list(stage_derivative) if owner in units}
            for kind in kinds:
                was = sum(signed.get((unit, kind), 0.0) for unit in units)
                estimate_release = sum(stage_release.get((unit, kind), 0.0) for unit in units)
                estimate_derivative = sum(stage_derivative.get((unit, kind), 0.0) for unit in units)
                before += was
                if estimate_release >= LEAST_MW:
                    after += was * estimate_derivative / estimate_release
                else:
                    after += was + estimate_derivative - estimate_release
        if before == 0:
            fail(f"release 1.2 has no power in {term}")
        terms.append((term, before, after))

    unit_before = sum(mw for (owner, _), mw in signed.items() if owner in UNIT)
    if not unit_before:
        fail(f"{arguments.release_classes} names no {UNIT[0]}; the estimate needs POWER_SCOPES for it")
    counted = sum(before for _, before, _ in terms) + unit_before
    if abs(counted - sum(signed.values())) > 0.01:
        fail(f"the terms hold {counted:.2f} of release 1.2's {sum(signed.values()):.2f} mW")

    gates_after = 0.0
    for term, units in RTL_SCALED.items():
        for unit in units:
            shares = gate_share(one, unit), gate_share(two, unit)
            gates_after += signed.get((unit, "clock gates"), 0.0) * (shares[1] / shares[0] if shares[0] else 1.0)
    store_shares = gate_share(one, "u_jacobi.u_store"), gate_share(two, "u_jacobi.u_store")
    gates_after += signed.get(("u_jacobi.u_store", "clock gates"), 0.0) * store_shares[1] / store_shares[0]
    gates_after += signed.get(("u_snapshot", "clock gates"), 0.0)

    print(f"{'term':<72} {'1.2':>7} {'2.0':>7} {'margin':>7}")
    for term, before, after in terms:
        print(f"{term:<72} {before:7.2f} {after:7.2f} {MARGINS[term]:7.2f}")
    top_before = sum(before for _, before, _ in terms)
    top_after = sum(after for _, _, after in terms)
    top_margin = sum(MARGINS.values())
    print(f"{'top':<72} {top_before:7.2f} {top_after:7.2f} {top_margin:7.2f}")
    print(f"{'rotation unit, each of two copies':<72} {unit_before:7.2f} {partition:7.2f} {PARTITION_MARGIN:7.2f}")
    total = top_after + 2 * partition
    margin = top_margin + 2 * PARTITION_MARGIN
    print(f"{'total':<72} {sum(signed.values()):7.2f} {total:7.2f} {margin:7.2f}")
    print(f"total with margins {total + margin:.2f} mW")
    tree = next(after for term, _, after in terms if term == "top clock tree")
    clock = tree + gates_after
    print(f"top clock power: tree {tree:.2f} and gates {gates_after:.2f}, {clock:.2f} mW, "
          f"with the tree's margin {clock + MARGINS['top clock tree']:.2f} mW")


if __name__ == "__main__":
    main()
