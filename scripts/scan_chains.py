#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


# LIBERTY

def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    root = {"type": "root", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            stack[-1]["attributes"][name] = value
            position += 2
            # Some views leave out the semicolon, so a value is one token
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if position < len(tokens) and tokens[position] == "(":
            args = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = {"type": name, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        # a stray word, as in a bare statement
        if position < len(tokens) and tokens[position] == ";":
            position += 1
    return root


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            root = liberty_groups(handle.read())
        for library in root["groups"]:
            for cell in library["groups"]:
                if cell["type"] != "cell":
                    continue
                cells[cell["args"][0]] = describe_cell(cell)
    return cells


def describe_cell(cell):
    pins = {}
    for group in cell["groups"]:
        if group["type"] == "pin":
            for name in group["args"]:
                pins[name] = group["attributes"]
    kinds = {group["type"] for group in cell["groups"]}
    description = {
        "pins": pins,
        "outputs": [name for name, attributes in pins.items() if attributes.get("direction") == "output"],
        "flop": "ff" in kinds,
        "latch": "latch" in kinds or "statetable" in kinds,
        "clock_gate": "clock_gating_integrated_cell" in cell["attributes"],
        "clock_pin": None,
        "scan_in": None,
        "scan_out": None,
        "scan_enable": None,
        "gate_clock": None,
    }
    for group in cell["groups"]:
        if group["type"] == "ff":
            description["clock_pin"] = group["attributes"].get("clocked_on", "").strip("()")
        if group["type"] == "test_cell":
            for pin in group["groups"]:
                if pin["type"] != "pin":
                    continue
                role = {"test_scan_in": "scan_in", "test_scan_out": "scan_out",
                        "test_scan_enable": "scan_enable"}.get(pin["attributes"].get("signal_type"))
                if role:
                    description[role] = pin["args"][0]
    for name, attributes in pins.items():
        if attributes.get("clock_gate_clock_pin") == "true":
            description["gate_clock"] = name

    # Buffers and inverters, which a chain or a clock may pass
    description["follows"] = None
    if not description["flop"] and not description["latch"] and len(description["outputs"]) == 1:
        output = description["outputs"][0]
        function = re.sub(r"[\s()]", "", pins[output].get("function", ""))
        inputs = [name for name, attributes in pins.items() if attributes.get("direction") == "input"]
        if len(inputs) == 1:
            if function == inputs[0]:
                description["follows"] = (inputs[0], False)
            elif function in ("!" + inputs[0], inputs[0] + "'"):
                description["follows"] = (inputs[0], True)
    return description


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def net_name(tokens):
    if not tokens or tokens[0] == "{" or "'" in tokens[0]:
        return None
    name = tokens[0][1:] if tokens[0].startswith("\\") else tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        name += "[%s]" % tokens[2]
    elif len(tokens) != 1:
        return None
    return name


def read_netlist(path):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    instances = {}
    ports = {}
    aliases = []
    position = 0
    statement = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if not words:
            continue
        head = words[0]
        if head in ("input", "output", "inout"):
            width = None
            rest = words[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (word for word in rest if word != ","):
                name = name.lstrip("\\")
                if width:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        ports["%s[%d]" % (name, bit)] = head
                else:
                    ports[name] = head
        elif head == "assign":
            split = words.index("=")
            aliases.append((net_name(words[1:split]), net_name(words[split + 1:])))
        elif head in ("module", "endmodule", "wire", "supply0", "supply1"):
            continue
        elif len(words) > 2 and words[2] == "(":
            master = words[0]
            name = words[1].lstrip("\\")
            connections = {}
            index = 3
            while index < len(words):
                if words[index] == "." and index + 2 < len(words) and words[index + 2] == "(":
                    pin = words[index + 1]
                    depth = 0
                    end = index + 2
                    while True:
                        if words[end] == "(":
                            depth += 1
                        elif words[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    net = net_name(words[index + 3:end])
                    if net is not None:
                        connections[pin] = net
                    index = end + 1
                else:
                    index += 1
            instances[name] = (master, connections)
    return instances, ports, aliases


# CHAINS

class Design:
    def __init__(self, cells, instances, ports, aliases):
        self.cells = cells
        self.instances = instances
        self.ports = ports
        self.unknown_masters = set()
        canonical = {}

        def find(net):
            while canonical.get(net, net) != net:
                net = canonical[net]
            return net
        for left, right in aliases:
            if left and right:
                canonical[find(left)] = find(right)
        self.find = find

        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, (master, connections) in instances.items():
            cell = cells.get(master)
            if cell is None:
                self.unknown_masters.add(master)
                continue
            for pin, net in connections.items():
                direction = cell["pins"].get(pin, {}).get("direction")
                if direction == "output":
                    self.drivers[find(net)].append((name, pin))
                elif direction == "input":
                    self.loads[find(net)].append((name, pin))
        self.port_of = {find(port): port for port in ports}

    def cell(self, instance):
        return self.cells[self.instances[instance][0]]

    def net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return self.find(net) if net is not None else None

    def flops(self):
        return [name for name, (master, _) in self.instances.items()
                if master in self.cells and self.cells[master]["flop"]]

    def clock_source(self, flop):
        """Port that clocks a flop, through clock gates, buffers and inverters"""
        net = self.net(flop, self.cell(flop)["clock_pin"])
        for _ in range(64):
            if net is None:
                return None
            if self.ports.get(self.port_of.get(net)) == "input":
                return self.port_of[net]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance = drivers[0][0]
            cell = self.cell(instance)
            if cell["clock_gate"]:
                net = self.net(instance, cell["gate_clock"])
            elif cell["follows"]:
                net = self.net(instance, cell["follows"][0])
            else:
                return None
        return None

    def trace(self, start_port, end_port):
        """Flops from one scan input to one scan output, with the fault that stopped the trace"""
        chain = []
        seen = set()
        net = self.find(start_port)
        inverted = False
        while True:
            scan_loads = []
            followers = []
            for instance, pin in self.loads.get(net, []):
                cell = self.cell(instance)
                if cell["flop"] and pin == cell["scan_in"]:
                    scan_loads.append(instance)
                elif cell["follows"] and pin == cell["follows"][0]:
                    followers.append(instance)
            reaches_end = self.port_of.get(net) == end_port
            if reaches_end and not scan_loads:
                if inverted:
                    return chain, "reaches %s inverted" % end_port
                return chain, None
            if len(scan_loads) > 1:
                return chain, "net %s feeds %d scan inputs (%s)" % (net, len(scan_loads), ", ".join(scan_loads[:3]))
            if len(scan_loads) == 1:
                flop = scan_loads[0]
                if flop in seen:
                    return chain, "loop at %s" % flop
                seen.add(flop)
                chain.append(flop)
                cell = self.cell(flop)
                if cell["scan_out"] is None:
                    return chain, "%s has no scan output" % flop
                net = self.net(flop, cell["scan_out"])
                if net is None:
                    return chain, "%s drives nothing" % flop
                continue
            # Buffers and inverters between two flops, or before the output port
            if followers:
                onward = [instance for instance in followers if self.leads_on(instance, end_port)]
                if len(onward) != 1:
                    return chain, "net %s ends in %d branches" % (net, len(followers))
                instance = onward[0]
                inverted ^= self.cell(instance)["follows"][1]
                net = self.net(instance, self.cell(instance)["outputs"][0])
                continue
            return chain, "net %s reaches neither a scan input nor %s" % (net, end_port)

    def leads_on(self, instance, end_port, depth=0):
        """A buffer or inverter whose output reaches a scan input or the output port"""
        if depth > 32:
            return False
        net = self.net(instance, self.cell(instance)["outputs"][0])
        if net is None:
            return False
        if self.port_of.get(net) == end_port:
            return True
        for load, pin in self.loads.get(net, []):
            cell = self.cell(load)
            if cell["flop"] and pin == cell["scan_in"]:
                return True
            if cell["follows"] and pin == cell["follows"][0] and self.leads_on(load, end_port, depth + 1):
                return True
        return False


def first_stage_pattern(config):
    with open(config) as handle:
        match = re.search(r"^\s*set\s+sync_first_stage\s+\{?([^}\n]*)\}?", handle.read(), re.M)
    if not match:
        sys.exit("%s sets no sync_first_stage" % config)
    return re.compile(match.group(1).strip())


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--config", required=True, help="flow settings that name the synchronizer's first stage")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--register-clock", default="reg_clk")
    parser.add_argument("--lengths", help="write each chain's length as a plusarg")
    arguments = parser.parse_args()

    cells = read_cells(arguments.liberty)
    design = Design(cells, *read_netlist(arguments.netlist))
    first_stage = first_stage_pattern(arguments.config)
    faults = []
    for master in sorted(design.unknown_masters):
        print("note: %s has no Liberty view and is not traced" % master)

    # CHAINS
    on_chain = {}
    lengths = []
    domains = []
    print("%-6s %7s  %-8s %s" % ("chain", "length", "clock", "last flop"))
    for index in range(arguments.chains):
        chain, fault = design.trace("scan_in[%d]" % index, "scan_out[%d]" % index)
        if fault:
            faults.append("chain %d: %s after %d flops" % (index, fault, len(chain)))
        clocks = sorted({str(design.clock_source(flop)) for flop in chain})
        if len(clocks) > 1:
            faults.append("chain %d mixes clocks %s" % (index, ", ".join(clocks)))
        if chain and first_stage.search(chain[-1]):
            faults.append("chain %d ends on the synchronizer stage %s" % (index, chain[-1]))
        for flop in chain:
            if flop in on_chain:
                faults.append("%s is on chains %d and %d" % (flop, on_chain[flop], index))
            on_chain[flop] = index
        lengths.append(len(chain))
        domains.append("/".join(clocks) if chain else "-")
        print("%-6d %7d  %-8s %s" % (index, len(chain), domains[-1], chain[-1] if chain else "-"))

    # FLOPS OFF THE CHAINS
    flops = design.flops()
    missing = [flop for flop in flops if flop not in on_chain]
    for flop in missing[:20]:
        faults.append("%s (%s) is on no chain" % (flop, design.instances[flop][0]))
    if len(missing) > 20:
        faults.append("%d more flops are on no chain" % (len(missing) - 20))
    unclocked = [flop for flop in flops if design.clock_source(flop) is None]
    for flop in unclocked[:20]:
        faults.append("%s has no clock port" % flop)

    if arguments.register_clock not in domains:
        faults.append("no chain of its own for %s" % arguments.register_clock)

    print("flops %d, on chains %d, per clock: %s" % (
        len(flops), len(on_chain),
        ", ".join("%s %d" % (clock, sum(length for length, domain in zip(lengths, domains) if domain == clock))
                  for clock in sorted(set(domains)))))

    if arguments.lengths:
        with open(arguments.lengths, "w") as handle:
            for index, length in enumerate(lengths):
                handle.write("+length_%d=%d\n" % (index, length))

    for fault in faults:
        print("FAIL " + fault)
    if faults:
        print("SCAN CHAINS FAIL: %d faults" % len(faults))
        return 1
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
