#!/usr/bin/env python3
# =============================================================================
# cone.py : fan-in cones of changed registers, as ECO edits
# =============================================================================

import argparse
import json
import re
import sys

FLOP_PATTERN = re.compile(r"sg13g2_s?df\w+$|sg13g2_dl[hl]\w+$")
MACRO_PATTERN = re.compile(r"RM_IHPSG13\w+$")
GATE_PATTERN = re.compile(r"sg13g2_s?lgcp\w+$")
BUFFER_PATTERN = re.compile(r"sg13g2_buf_\d+$")
FINAL_FLOP = re.compile(r"^\s*(sg13g2_s?df\w+)\s+(\\\S+|\w+)\s*\(", re.M)

# Pins whose source is a distributed tree in the layout, taken from the
# nearest net of that tree rather than copied
TREE_PINS = {"CLK", "RESET_B"}


class ConeError(Exception):
    pass


def base_name(name):
    name = name[1:] if name.startswith("\\") else name
    return name.split("$_")[0]


def layout_flops(path):
    with open(path) as handle:
        text = handle.read()
    return {base_name(name) for _, name in FINAL_FLOP.findall(text)}


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        module = design["modules"][top]
        self.cells = module["cells"]
        self.driver = {}
        self.port_bits = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label, None)
                self.port_bits[bit] = label
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            if not directions:
                raise ConeError(f"cell {name} ({cell['type']}) has no pin directions")
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = ("cell", name, pin)

    def input_bits(self, cell_name):
        cell = self.cells[cell_name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                if len(bits) != 1:
                    raise ConeError(f"{cell_name}.{pin} is {len(bits)} bits wide")
                yield pin, bits[0]

    def source_of(self, bit):
        """Driver of a bit, through synthesis buffers"""
        while True:
            if isinstance(bit, str):
                raise ConeError(f"constant {bit} left in the netlist")
            if bit not in self.driver:
                raise ConeError(f"bit {bit} has no driver")
            kind, name, pin = self.driver[bit]
            if kind == "cell" and BUFFER_PATTERN.match(self.cells[name]["type"]):
                bit = self.cells[name]["connections"]["A"][0]
                continue
            return kind, name, pin, bit

    def is_boundary(self, cell_name):
        cell_type = self.cells[cell_name]["type"]
        return bool(FLOP_PATTERN.match(cell_type) or MACRO_PATTERN.match(cell_type)
                    or GATE_PATTERN.match(cell_type))


def reference(netlist, bit, cone_nets):
    kind, name, pin, bit = netlist.source_of(bit)
    if kind == "port":
        return ["port", name]
    if netlist.is_boundary(name):
        return ["tree", base_name(name), pin]
    return ["net", cone_nets[bit]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="patched netlist as Yosys JSON")
    parser.add_argument("--layout-netlist", required=True, help="Verilog of the start database")
    parser.add_argument("--top", default="dmt_ec")
    parser.add_argument("--changed", nargs="*", default=[],
                        help="registers of the start design whose next state changes")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.json, args.top)
    existing = layout_flops(args.layout_netlist)

    # Targets: registers that the start design lacks, and the named ones
    flops = {base_name(name): name for name, cell in netlist.cells.items()
             if FLOP_PATTERN.match(cell["type"])}
    targets = []
    for base, name in sorted(flops.items()):
        if base not in existing:
            targets.append((base, name, "new"))
    for base in args.changed:
        if base not in flops:
            raise ConeError(f"changed register {base} is not in the patched netlist")
        if base not in existing:
            raise ConeError(f"changed register {base} is not in the start design")
        targets.append((base, flops[base], "changed"))
    stale = existing - set(flops)
    if stale:
        raise ConeError(f"registers of the start design missing from the patch: {sorted(stale)[:5]}")

    # Backward walk from each target's data input
    cone_cells = {}
    cone_nets = {}
    pending = []
    for base, name, kind in targets:
        pending.append((netlist.cells[name]["connections"]["D"][0], base))
    while pending:
        bit, target = pending.pop()
        source_kind, cell_name, _, bit = netlist.source_of(bit)
        if source_kind == "port" or netlist.is_boundary(cell_name):
            continue
        if cell_name in cone_cells:
            cone_cells[cell_name]["targets"].add(target)
            continue
        cone_cells[cell_name] = {"targets": {target}}
        for _, input_bit in netlist.input_bits(cell_name):
            pending.append((input_bit, target))

    # Nets driven inside the cone get new names
    for index, cell_name in enumerate(sorted(cone_cells)):
        cone_cells[cell_name]["name"] = f"rev2_cell_{index}"
        for pin, bits in netlist.cells[cell_name]["connections"].items():
            if netlist.cells[cell_name]["port_directions"][pin] == "output":
                cone_nets.setdefault(bits[0], f"rev2_net_{len(cone_nets)}")

    lines = ["# Generated by eco/cone.py from the patched netlist; not edited by hand",
             "set cone_targets {"]
    for base, name, kind in targets:
        plain = name[1:] if name.startswith("\\") else name
        lines.append(f"    {{{{{base}}} {{{plain}}} {netlist.cells[name]['type']} {kind}}}")
    lines.append("}")

    lines.append("set cone_cells {")
    for cell_name in sorted(cone_cells, key=lambda item: cone_cells[item]["name"]):
        entry = cone_cells[cell_name]
        targets_text = " ".join("{" + target + "}" for target in sorted(entry["targets"]))
        lines.append(f"    {{{entry['name']} {netlist.cells[cell_name]['type']} {{{targets_text}}}}}")
    lines.append("}")

    lines.append("set cone_pins {")
    for cell_name in sorted(cone_cells, key=lambda item: cone_cells[item]["name"]):
        owner = cone_cells[cell_name]["name"]
        for pin, bits in sorted(netlist.cells[cell_name]["connections"].items()):
            if netlist.cells[cell_name]["port_directions"][pin] == "output":
                ref = ["net", cone_nets[bits[0]]]
            else:
                ref = reference(netlist, bits[0], cone_nets)
            lines.append("    {" + " ".join(["cell", owner, pin] + ["{" + item + "}" for item in ref]) + "}")
    for base, name, kind in targets:
        for pin, bit in netlist.input_bits(name):
            if kind == "changed" and pin != "D":
                continue
            if pin in TREE_PINS:
                # Registers of the start design on the same clock or reset
                source = netlist.source_of(bit)[3]
                peers = sorted(base_name(peer) for peer in flops.values()
                               if base_name(peer) in existing
                               and netlist.source_of(netlist.cells[peer]["connections"][pin][0])[3] == source)
                if not peers:
                    raise ConeError(f"no register of the start design shares {base}.{pin}")
                ref = ["like"] + peers
            else:
                ref = reference(netlist, bit, cone_nets)
            lines.append("    {" + " ".join(["register", "{" + base + "}", pin]
                                            + ["{" + item + "}" for item in ref]) + "}")
    lines.append("}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cone.py: {len(targets)} registers, {len(cone_cells)} cells, {len(cone_nets)} nets")
    for base, name, kind in targets:
        count = sum(1 for entry in cone_cells.values() if base in entry["targets"])
        print(f"cone.py: {kind:8s} {base:40s} {count:5d} cells")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ConeError as error:
        print(f"cone.py: {error}", file=sys.stderr)
        sys.exit(1)
