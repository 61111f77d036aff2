#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chain lengths traced through a netlist
# =============================================================================

import argparse
import re
import sys

CHAIN_COUNT = 8

# Cells that a scan path may pass through, with their input and output pins
BUFFER_PATTERN = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER_PATTERN = re.compile(r"sg13g2_inv\w*$")

TOKEN_PATTERN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+"
    r"|\d+"
    r"|[()\[\]{},;.=:#]"
)


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN_PATTERN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.parent = {}
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.ports = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, first, second):
        first_root = self.find(first)
        second_root = self.find(second)
        if first_root != second_root:
            self.parent[second_root] = first_root

    def finish(self):
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((instance, pin))
        self.ports = {self.find(net): name for name, net in self.ports.items()}

    def net_of(self, instance, pin):
        net = self.pins[instance].get(pin)
        return self.find(net) if net is not None else None


def reference(expression):
    """The net that an expression names, or None for constants and buses."""
    if len(expression) == 1 and "'" not in expression[0] and not expression[0][0].isdigit():
        return plain(expression[0])
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return f"{plain(expression[0])}[{expression[2]}]"
    return None


def bits_of(expression, ranges):
    """The nets of an expression bit by bit, most significant first, with
    None for a constant bit. Returns None where the form is not known."""
    if not expression:
        return None
    if expression[0] == "{" and expression[-1] == "}":
        bits = []
        depth = 0
        part = []
        for token in expression[1:-1] + [","]:
            if token in "{(":
                depth += 1
            elif token in "})":
                depth -= 1
            if token == "," and depth == 0:
                part_bits = bits_of(part, ranges)
                if part_bits is None:
                    return None
                bits += part_bits
                part = []
            else:
                part.append(token)
        return bits
    if len(expression) == 1 and "'" in expression[0]:
        width = expression[0].split("'")[0]
        return [None] * int(width) if width else None
    if len(expression) == 6 and expression[1] == "[" and expression[3] == ":":
        name = plain(expression[0])
        high, low = int(expression[2]), int(expression[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    net = reference(expression)
    if net is None:
        return None
    if len(expression) == 1 and net in ranges:
        high, low = ranges[net]
        step = -1 if high >= low else 1
        return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
    return [net]


def read_netlist(path, top):
    tokens = tokens_of(open(path).read())
    netlist = Netlist()
    ranges = {}
    position = 0
    found = False
    while position < len(tokens):
        if tokens[position] == "module" and plain(tokens[position + 1]) == top:
            found = True
            position += 2
            break
        position += 1
    if not found:
        raise NetlistError(f"module {top} not found in {path}")

    while position < len(tokens) and tokens[position] != ";":
        position += 1
    position += 1

    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            break

        # Declarations
        if token in ("input", "output", "inout", "wire", "supply0", "supply1"):
            position += 1
            low = high = None
            if tokens[position] == "[":
                high = int(tokens[position + 1])
                low = int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = plain(tokens[position])
                    if high is not None:
                        ranges[name] = (high, low)
                    if token in ("input", "output", "inout"):
                        if high is None:
                            netlist.ports[name] = name
                        else:
                            for bit in range(min(low, high), max(low, high) + 1):
                                netlist.ports[f"{name}[{bit}]"] = f"{name}[{bit}]"
                position += 1
            position += 1
            continue

        # Aliases
        if token == "assign":
            equal = tokens.index("=", position)
            end = tokens.index(";", equal)
            left = bits_of(tokens[position + 1:equal], ranges)
            right = bits_of(tokens[equal + 1:end], ranges)
            if left is not None and right is not None and len(left) == len(right):
                for left_bit, right_bit in zip(left, right):
                    if left_bit is not None and right_bit is not None:
                        netlist.join(left_bit, right_bit)
            position = end + 1
            continue

        # Cell instances
        cell = plain(token)
        position += 1
        if tokens[position] == "#":
            depth = 0
            position += 1
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                position += 1
        instance = plain(tokens[position])
        position += 1
        if tokens[position] != "(":
            raise NetlistError(f"cannot read the statement at {cell} {instance}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                depth = 1
                expression = []
                while True:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(tokens[position])
                    position += 1
                position += 1
                net = reference(expression)
                if net is not None:
                    pins[pin] = net
            else:
                position += 1
        position += 1
        if tokens[position] == ";":
            position += 1
        netlist.cells[instance] = cell
        netlist.pins[instance] = pins

    netlist.finish()
    return netlist


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

def next_stops(netlist, net, inverted, visited_nets):
    """Scan inputs and output ports reached from a net through buffers."""
    if net is None or net in visited_nets:
        return []
    visited_nets.add(net)
    stops = []
    port = netlist.ports.get(net)
    if port is not None and port.startswith("scan_out["):
        stops.append(("port", port, inverted))
    for instance, pin in netlist.loads.get(net, []):
        cell = netlist.cells[instance]
        if pin == "SCD":
            stops.append(("flop", instance, inverted))
        elif pin == "A" and BUFFER_PATTERN.match(cell):
            stops += next_stops(netlist, netlist.net_of(instance, "X"), inverted, visited_nets)
        elif pin == "A" and INVERTER_PATTERN.match(cell):
            stops += next_stops(netlist, netlist.net_of(instance, "Y"), not inverted, visited_nets)
    return stops


def trace_chain(netlist, index):
    start = netlist.find(f"scan_in[{index}]")
    stops = next_stops(netlist, start, False, set())
    members = []
    seen = set()
    while True:
        flops = [stop for stop in stops if stop[0] == "flop"]
        outputs = [stop for stop in stops if stop[0] == "port"]
        where = f"after {members[-1]}" if members else f"at scan_in[{index}]"
        if len(flops) + len(outputs) == 0:
            raise NetlistError(f"chain {index} ends {where} without reaching scan_out[{index}]")
        if len(flops) + len(outputs) > 1:
            names = ", ".join(stop[1] for stop in flops + outputs)
            raise NetlistError(f"chain {index} forks {where} to {names}")
        kind, name, inverted = (flops + outputs)[0]
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise NetlistError(f"chain {index} ends on {name}")
            return members, inverted
        if name in seen:
            raise NetlistError(f"chain {index} loops back to {name}")
        seen.add(name)
        members.append(name)
        visited_nets = set()
        stops = next_stops(netlist, netlist.net_of(name, "Q"), inverted, visited_nets)
        stops += next_stops(netlist, netlist.net_of(name, "Q_N"), not inverted, visited_nets)


def read_flow_report(path):
    """Chain lengths from the flow's report: chain, domain, length, names."""
    lengths = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
            lengths[int(fields[0])] = int(fields[2])
    return lengths


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dmt_ec")
    parser.add_argument("--report", help="the flow's chain report, compared with the trace")
    arguments = parser.parse_args()

    try:
        netlist = read_netlist(arguments.netlist, arguments.top)
        chains = [trace_chain(netlist, index) for index in range(CHAIN_COUNT)]
    except (NetlistError, IndexError, ValueError, OSError) as error:
        print(f"scan_chains: FAIL: {error}", file=sys.stderr)
        return 1

    problems = [f"chain {index} holds no flip-flop" for index, (members, _) in enumerate(chains)
                if not members]
    if arguments.report:
        reported = read_flow_report(arguments.report)
        for index, (members, _) in enumerate(chains):
            if index not in reported:
                problems.append(f"chain {index} is missing from {arguments.report}")
            elif reported[index] != len(members):
                problems.append(f"chain {index} is {reported[index]} long in {arguments.report}"
                                f" but {len(members)} in the netlist")

    print(f"{'chain':<6} {'length':>7} {'inverted':>9}  first / last")
    for index, (members, inverted) in enumerate(chains):
        ends = f"{members[0]} / {members[-1]}" if members else "-"
        print(f"{index:<6} {len(members):>7} {int(inverted):>9}  {ends}")

    for problem in problems:
        print(f"scan_chains: FAIL: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
