#!/usr/bin/env python3
"""Toggle rates of two workload activity files, by scope of the block, side by side.

    activity_by_scope.py [--scope PATH ...] LABEL=FILE.saif LABEL=FILE.saif

Each file is the SAIF that tools/power/activity.sh writes. For each scope (an instance path under the block,
such as u_jacobi/u_store, or the block's own top-level units by default), the script sums the toggle counts of
every signal in it and below it, clocks aside, and divides by the run's length. Each clock gate's gated clock
is given apart, as the share of clk's rising edges that it passes. The script exits 1 on a file that it cannot
read, on a scope that neither file holds, and on a run without clk. A scope that only one file holds (the
second rotation unit) is shown for that file alone.
"""
import argparse
import re
import sys

SCOPE = ("ifd_power_tb", "bench", "dut")
TIMESCALES = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
SIGNAL = re.compile(r"^\((\S+)((?: \([A-Z0-9]+ \d+\))+)\)$")
COUNT = re.compile(r"\(([A-Z0-9]+) (\d+)\)")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read(path):
    """Signals under the block as {(instance path, name): counts}, and the run's length in seconds."""
    levels, signals, duration, timescale = [], {}, None, None
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL  {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if match := SIGNAL.match(text):
                if not levels or levels[-1] != "NET":
                    sys.exit(f"FAIL  {path}:{number} is a signal outside a NET list")
                path_here = tuple(plain(level) for level in levels[1:-1])
                if path_here[:3] != SCOPE:
                    continue
                counts = {key: int(value) for key, value in COUNT.findall(match[2])}
                signals[(path_here[3:], plain(match[1]))] = counts
            elif match := re.match(r"^\((INSTANCE|NET|SAIFILE)(?: (\S+))?$", text):
                levels.append(match[2] if match[1] == "INSTANCE" else match[1])
            elif text == ")":
                if not levels:
                    sys.exit(f"FAIL  {path}:{number} closes more levels than it opens")
                levels.pop()
            elif match := re.match(r"^\(DURATION (\d+)\)$", text):
                duration = int(match[1])
            elif match := re.match(r"^\(TIMESCALE (1|10|100) (fs|ps|ns|us)\)$", text):
                timescale = int(match[1]) * TIMESCALES[match[2]]
            elif re.match(r"^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VERSION|VENDOR|DATE|DIVIDER)\b.*\)$", text):
                pass
            elif text:
                sys.exit(f"FAIL  {path}:{number} is not read: {text}")
    if levels:
        sys.exit(f"FAIL  {path} ends inside {'/'.join(levels)}")
    if not duration or not timescale:
        sys.exit(f"FAIL  {path} gives no timescale or duration")
    if not signals:
        sys.exit(f"FAIL  {path} holds no signal of {'/'.join(SCOPE)}")
    return signals, duration * timescale


def measure(label, path, scopes):
    signals, seconds = read(path)
    clock = signals.get(((), "clk"))
    if not clock or not clock.get("TC"):
        sys.exit(f"FAIL  {label}: {path} has no toggling clk at the block")
    edges = clock["TC"] / 2
    found = {"seconds": seconds, "edges": edges, "scopes": {}, "gates": {}}
    for scope in scopes:
        parts = tuple(scope.split("/"))
        inside = [(key, counts) for key, counts in signals.items() if key[0][:len(parts)] == parts]
        if not inside:
            continue
        toggles = sum(counts.get("TC", 0) for (where, name), counts in inside if name not in ("clk", "gclk"))
        found["scopes"][scope] = (len(inside), toggles / seconds)
    for (where, name), counts in signals.items():
        if name == "gclk" and where and where[-1].endswith("gate"):
            found["gates"]["/".join(where)] = counts.get("TC", 0) / 2 / edges
    return found


def top_units(path):
    signals, _ = read(path)
    return sorted({where[0] for where, _ in signals if where})


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--scope", action="append", default=[], help="instance path under the block, / between levels")
    parser.add_argument("runs", nargs=2, metavar="LABEL=FILE")
    arguments = parser.parse_args()
    runs = []
    for argument in arguments.runs:
        label, _, path = argument.partition("=")
        if not label or not path:
            sys.exit(f"FAIL  '{argument}' is not LABEL=FILE")
        runs.append((label, path))
    scopes = arguments.scope or top_units(runs[0][1])
    figures = [(label, measure(label, path, scopes)) for label, path in runs]

    (first, a), (second, b) = figures
    for scope in scopes:
        if scope not in a["scopes"] and scope not in b["scopes"]:
            sys.exit(f"FAIL  neither {runs[0][1]} nor {runs[1][1]} has a signal under {scope}")
    print(f"Generated by scripts/activity_by_scope.py from {' '.join(arguments.runs)}.\n")
    print(f"{'run':<40} {first:>14} {second:>14}")
    print(f"{'length (us)':<40} {1e6 * a['seconds']:>14.1f} {1e6 * b['seconds']:>14.1f}")
    print(f"{'clk cycles':<40} {a['edges']:>14.0f} {b['edges']:>14.0f}")
    print(f"\n{'toggles per us, clocks aside':<40} {first:>14} {second:>14} {'ratio':>8}")
    for scope in scopes:
        rates = [run["scopes"][scope][1] if scope in run["scopes"] else None for run in (a, b)]
        shown = [f"{rate / 1e6:14.1f}" if rate is not None else f"{'-':>14}" for rate in rates]
        ratio = f"{rates[1] / rates[0]:8.3f}" if rates[0] and rates[1] is not None else f"{'-':>8}"
        print(f"{scope:<40} {shown[0]} {shown[1]} {ratio}")
    print(f"\n{'gated clock, share of clk edges':<40} {first:>14} {second:>14}")
    for gate in sorted(set(a["gates"]) | set(b["gates"])):
        shares = [f"{run['gates'][gate]:14.4f}" if gate in run["gates"] else f"{'-':>14}" for run in (a, b)]
        print(f"{gate:<40} {shares[0]} {shares[1]}")


if __name__ == "__main__":
    main()
