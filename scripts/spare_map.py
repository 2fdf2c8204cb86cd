#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
import time
import tomllib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import CELL_LEF, SPARE, read_lef  # noqa: E402

MAX_CHANGES = 2
MAX_GATES = 30
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
TIE_PINS = ("L_LO", "L_HI")
REGISTER_PINS = ("CLK", "GATE", "GATE_N")
SWAPPED = ("E", "W", "FE", "FW")


def plain(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = 1000.0
        self.components = {}  # instance -> (master, x, y, orientation) in database units
        self.nets = {}        # net -> list of (instance, pin), PIN for a port
        self.ports = {}       # port -> (x, y) in database units
        self.read()
        self.pins = defaultdict(dict)
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    self.pins[instance][pin] = net

    def read(self):
        if not os.path.isfile(self.path):
            raise SystemExit("FAIL  no such file %s" % self.path)
        section = None
        statement = []
        net = None
        with open(self.path) as handle:
            for line in handle:
                if section is None:
                    if line.startswith("UNITS "):
                        self.dbu = float(line.split()[3])
                    elif line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                        section = line.split()[0]
                    continue
                if line.startswith("END "):
                    section = None
                    continue

                # Net connections come before the first '+'; routing lines are skipped unread
                if section == "NETS":
                    text = line.lstrip()
                    if text.startswith("- "):
                        name, _, text = text[2:].partition(" ")
                        net = self.nets.setdefault(name, [])
                    elif net is None or not text.startswith("("):
                        net = None
                        continue
                    head, plus, _ = text.partition("+")
                    head, semicolon, _ = head.partition(";")
                    net.extend(CONNECTION.findall(head))
                    if plus or semicolon:
                        net = None
                    continue

                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                words = text.split()
                if len(words) < 2 or words[0] != "-":
                    continue
                place = PLACEMENT.search(text)
                if section == "COMPONENTS":
                    if place:
                        position = (int(place.group(1)), int(place.group(2)), place.group(3))
                    else:
                        position = (None, None, "UNPLACED")
                    self.components[words[1]] = (words[2],) + position
                elif section == "PINS" and place:
                    self.ports[words[1]] = (int(place.group(1)), int(place.group(2)))
        if not self.components or not self.nets:
            raise SystemExit("FAIL  %s has no COMPONENTS or no NETS section" % self.path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="base revision's final DEF")
    parser.add_argument("--respin", required=True, help="respin's final DEF")
    parser.add_argument("--changes", default="eco/changes.toml")
    parser.add_argument("--spares", help="the flow's spare list (CSV); a used cell must be on it")
    parser.add_argument("--map", required=True, help="spare-cell map to write (CSV)")
    parser.add_argument("--spare-check", help="output of the base's spare check run on the respin's DEF")
    arguments = parser.parse_args()

    start = time.time()
    with open(arguments.changes, "rb") as handle:
        changes = {name: [re.compile(pattern) for pattern in entry["match"]]
                   for name, entry in tomllib.load(handle).items()}
    sizes, input_pins = read_lef(CELL_LEF)
    listed = None
    if arguments.spares:
        with open(arguments.spares) as handle:
            listed = {row["cell"] for row in csv.DictReader(handle)}
    base = Design(arguments.base)
    respin = Design(arguments.respin)
    print("read %d instances and %d nets, then %d instances and %d nets, in %.0f s"
          % (len(base.components), len(base.nets), len(respin.components), len(respin.nets), time.time() - start))

    failures = []

    def fail(text):
        failures.append(text)
        print("FAIL  " + text)

    def is_input(instance, pin):
        return pin in input_pins.get(respin.components[instance][0], ())

    def is_spare(instance):
        return bool(SPARE.match(plain(instance))) and (listed is None or plain(instance) in listed)

    def centre(instance):
        master, x, y, orientation = respin.components[instance]
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in SWAPPED:
            width, height = height, width
        return x / respin.dbu + width / 2, y / respin.dbu + height / 2

    # INSTANCES
    added = sorted(set(respin.components) - set(base.components))
    removed = sorted(set(base.components) - set(respin.components))
    for instance in added:
        fail("instance %s (%s) is added" % (plain(instance), respin.components[instance][0]))
    for instance in removed:
        fail("instance %s (%s) is removed" % (plain(instance), base.components[instance][0]))
    for instance, (master, x, y, orientation) in base.components.items():
        if instance not in respin.components:
            continue
        new_master, new_x, new_y, new_orientation = respin.components[instance]
        if new_master != master:
            fail("instance %s changes from %s to %s" % (plain(instance), master, new_master))
        if (new_x, new_y, new_orientation) != (x, y, orientation):
            fail("instance %s moves from (%s, %s) %s to (%s, %s) %s"
                 % (plain(instance), x, y, orientation, new_x, new_y, new_orientation))

    # NETS
    tie_nets = {net for net, connections in base.nets.items()
                if any(pin in TIE_PINS for _, pin in connections)}
    added_nets = sorted(set(respin.nets) - set(base.nets))
    removed_nets = sorted(set(base.nets) - set(respin.nets))
    changed_nets = {net for net in respin.nets
                    if net not in base.nets or set(respin.nets[net]) != set(base.nets[net])}
    print("%d nets added, %d removed, %d with other connections"
          % (len(added_nets), len(removed_nets), len(changed_nets) - len(added_nets)))
    for net in removed_nets:
        print("      removed net %s" % plain(net))

    # CHANGED CONNECTIONS
    used = {}
    rewired = []
    for instance in set(base.pins) | set(respin.pins):
        old, new = base.pins.get(instance, {}), respin.pins.get(instance, {})
        if old == new or instance not in respin.components or instance not in base.components:
            continue
        moved = [pin for pin in set(old) | set(new) if old.get(pin) != new.get(pin)]
        if is_spare(instance):
            used[instance] = moved
            continue
        for pin in sorted(moved):
            move = "%s moves from %s to %s" % (pin, plain(old.get(pin, "no net")), plain(new.get(pin, "no net")))
            if not is_input(instance, pin):
                fail("%s is not a spare cell, but its output %s" % (plain(instance), move))
            elif old.get(pin) in tie_nets:
                fail("%s is not a spare cell, but its tied input %s" % (plain(instance), move))
            else:
                rewired.append((instance, pin, old.get(pin), new.get(pin)))

    # GROUPS
    # Spare cells are joined only through nets whose connections changed, so shared clock, scan and tie nets
    # never merge two changes
    group_of = {instance: instance for instance in used}

    def root(instance):
        while group_of[instance] != instance:
            group_of[instance] = group_of[group_of[instance]]
            instance = group_of[instance]
        return instance

    for net in changed_nets - tie_nets:
        members = [instance for instance, _ in respin.nets[net] if instance in used]
        for other in members[1:]:
            group_of[root(other)] = root(members[0])
    groups = defaultdict(list)
    for instance in used:
        groups[root(instance)].append(instance)

    # NAMES AROUND EACH GROUP
    # Names of the group's nets, the cells driving its inputs, the pins it rewired and the first registers that
    # those pins feed
    def registers_fed(instance, depth=4):
        found, front, seen = set(), [instance], {instance}
        for _ in range(depth):
            following = []
            for cell in front:
                master = respin.components[cell][0]
                if any(pin in REGISTER_PINS for pin in input_pins.get(master, ())):
                    found.add(cell)
                    continue
                for pin, net in respin.pins.get(cell, {}).items():
                    if is_input(cell, pin) or net in tie_nets:
                        continue
                    for sink, sink_pin in respin.nets[net]:
                        if sink != "PIN" and sink not in seen and is_input(sink, sink_pin):
                            seen.add(sink)
                            following.append(sink)
            front = following
        return found

    rewired_by_net = defaultdict(list)
    for instance, pin, old, new in rewired:
        rewired_by_net[new].append((instance, pin, old))
    assigned = defaultdict(list)
    group_nets = {}
    for members in groups.values():
        nets = {net for instance in members for net in respin.pins.get(instance, {}).values()} - tie_nets
        names = set(nets)
        for net in nets:
            for instance, pin in respin.nets[net]:
                if instance == "PIN" or instance in members:
                    continue
                if not is_input(instance, pin):
                    names.add(instance)
            for instance, pin, old in rewired_by_net.get(net, ()):
                names.update({instance, old or ""})
                names.update(registers_fed(instance))
        names = {plain(name) for name in names}
        matched = [change for change, patterns in changes.items()
                   if any(pattern.search(name) for pattern in patterns for name in names)]
        description = "%d spare cells around %s" % (len(members), plain(sorted(members)[0]))
        if len(matched) != 1:
            fail("%s match %s" % (description, " and ".join(matched) if matched else "no change"))
            change = "unmatched" if not matched else "+".join(matched)
        else:
            change = matched[0]
        assigned[change].extend(members)
        group_nets.setdefault(change, set()).update(nets & changed_nets)

    found = [change for change in assigned if change in changes]
    if len(found) > MAX_CHANGES:
        fail("%d changes are found (%s), at most %d are allowed" % (len(found), ", ".join(found), MAX_CHANGES))

    # SUMMARY
    def half_perimeter(net):
        points = []
        for instance, pin in respin.nets[net]:
            if instance == "PIN":
                if pin in respin.ports:
                    points.append((respin.ports[pin][0] / respin.dbu, respin.ports[pin][1] / respin.dbu))
            else:
                points.append(centre(instance))
        if len(points) < 2:
            return 0.0
        xs, ys = [x for x, _ in points], [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    for change in sorted(assigned):
        members = assigned[change]
        kinds = Counter(respin.components[instance][0] for instance in members)
        longest = max(group_nets[change], key=half_perimeter, default=None)
        print("%s: %d gates (%s), longest new or extended net %s at %.1f um half-perimeter"
              % (change, len(members), ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())),
                 plain(longest) if longest else "none", half_perimeter(longest) if longest else 0.0))
        if len(members) > MAX_GATES:
            fail("%s uses %d gates, at most %d are allowed" % (change, len(members), MAX_GATES))
    for instance, pin, old, new in sorted(rewired):
        print("      rewired %s/%s from %s to %s" % (plain(instance), pin, plain(old or "no net"), plain(new or "no net")))
    if not used:
        print("no spare cell is used")

    # MAP
    change_of = {instance: change for change, members in assigned.items() for instance in members}
    os.makedirs(os.path.dirname(os.path.abspath(arguments.map)), exist_ok=True)
    with open(arguments.map, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cell", "type", "x_um", "y_um", "change"])
        for instance in sorted(used, key=lambda name: (change_of[name], plain(name))):
            x, y = centre(instance)
            writer.writerow([plain(instance), respin.components[instance][0], "%.2f" % x, "%.2f" % y,
                             change_of[instance]])
    print("spare-cell map %s: %d spare cells, %d rewired pins, in %.0f s"
          % (arguments.map, len(used), len(rewired), time.time() - start))

    # SPARE CHECK ON THE RESPIN
    # The base's check counts every spare input that has left its tie, so on the respin it must fail on exactly
    # the inputs that the used spares took, and on nothing else
    if arguments.spare_check:
        taken = sum(1 for instance, pins in used.items() for pin in pins
                    if is_input(instance, pin) and respin.pins[instance].get(pin) not in tie_nets)
        with open(arguments.spare_check) as handle:
            lines = [line.rstrip() for line in handle]
        verdicts = [line for line in lines if line.startswith(("pass  ", "FAIL  "))]
        untied = None
        for line in verdicts:
            match = re.match(r"FAIL  every spare input is tied \((\d+) are not", line)
            if match:
                untied = int(match.group(1))
            elif line.startswith("FAIL"):
                fail("spare check: %s" % line[6:])
        if not verdicts or not any(re.match(r"\d+ failed$", line) for line in lines):
            fail("spare check: %s holds no complete check" % arguments.spare_check)
        elif (untied or 0) != taken:
            fail("spare check: %s spare inputs are off their ties, but the used spares took %d"
                 % (untied or 0, taken))
        else:
            print("spare check: the %d spare inputs off their ties are those of the used spares" % taken)

    print("%d failed" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
