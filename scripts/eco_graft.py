#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_graft.py  Fan-in cones of changed registers into the old netlist
# ---------------------------------------------------------------------------
"""Copy the fan-in cones of new and changed registers into a netlist.

The old netlist is the one that the routed database was built from, the
new one is the patched design's. Every register of the new netlist that the
old one lacks, and every register named in the list of changed ones, comes
over with its fan-in cone: combinational cells back to register outputs,
ports, constants and macro outputs. A new register must be clocked by the
root or by a unit's clock gate, whose old output it joins. Cells and nets that come over are renamed
with a prefix, since the two syntheses number their gates apart. A leaf of
a cone joins the old netlist's net of the same register, port or macro pin.
The old cones of changed registers stay, and the layout removes them once
nothing reads them.
"""

import argparse
import glob
import os
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
PREFIX = "eco1_"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_directions(lef_files):
    outputs = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1] == "OUTPUT":
                        outputs.setdefault(macro, set()).add(pin)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.order = []
        for match in INSTANCE.finditer(self.text):
            master, name, body = match.group(1), plain(match.group(2)), match.group(3)
            pins = []
            for line in body.split("\n"):
                found = PIN.match(line)
                if not found:
                    raise SystemExit(f"{path}: unparsed pin line {line!r}")
                pins.append((found.group(1), found.group(2).lstrip()))
            if master not in outputs:
                raise SystemExit(f"{path}: no LEF for {master}")
            self.cells[name] = (master, pins)
            self.order.append(name)
            for pin, net in pins:
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
        self.assigns = re.findall(r"^  assign (.*?) = (.*?);$", self.text, re.M)
        for target, source in self.assigns:
            self.driver[target.strip()] = ("assign", source.strip())


def is_constant(net):
    return re.fullmatch(r"\d+'[bh][01xX]+", net.strip()) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("output")
    parser.add_argument("--changed", required=True, help="file of changed register names")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or pattern")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    lef_files = sorted({path for pattern in args.lef for path in glob.glob(pattern)})
    if not lef_files:
        raise SystemExit("no LEF files")
    outputs = read_directions(lef_files)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)

    old_registers = {name for name, (master, _) in old.cells.items() if REGISTER.match(master)}
    new_registers = {name for name, (master, _) in new.cells.items() if REGISTER.match(master)}
    changed = set()
    with open(args.changed) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                changed.add(line)
    unknown = changed - (old_registers & new_registers)
    if unknown:
        raise SystemExit(f"changed registers missing from a netlist: {sorted(unknown)[:4]}")
    removed = old_registers - new_registers
    if removed:
        raise SystemExit(f"{len(removed)} registers of the old netlist are gone, such as {sorted(removed)[0]}")
    added = new_registers - old_registers
    roots = sorted(added | changed)

    # Old net of each register output, port and macro pin
    def old_leaf(net):
        if is_constant(net):
            return net
        source = new.driver.get(net)
        if source is None:
            return net
        cell, pin = source
        if cell == "assign":
            return old_leaf(pin)
        master = new.cells[cell][0]
        if cell in old.cells:
            for old_pin, old_net in old.cells[cell][1]:
                if old_pin == pin:
                    return old_net
        raise SystemExit(f"leaf {net} of {master} {cell}/{pin} has no old net")

    copied = {}
    net_map = {}

    def grafted_net(net):
        if is_constant(net):
            return net
        if net not in net_map:
            net_map[net] = verilog_name(PREFIX + plain(net).replace(" ", ""))
        return net_map[net]

    def visit(net):
        """Map a net of the new netlist to the target netlist, copying its cone."""
        if is_constant(net):
            return net
        source = new.driver.get(net)
        if source is None:
            return net
        cell, pin = source
        if cell == "assign":
            return visit(pin)
        master, pins = new.cells[cell]
        if REGISTER.match(master):
            return grafted_net(net) if cell in added else old_leaf(net)
        if master.startswith("fakeram"):
            return old_leaf(net)
        if CLOCK_GATE.match(master):
            raise SystemExit(f"data cone reaches clock gate {cell}")
        if cell not in copied:
            copied[cell] = None
            mapped = []
            for cell_pin, cell_net in pins:
                if cell_pin in outputs[master]:
                    mapped.append((cell_pin, grafted_net(cell_net)))
                else:
                    mapped.append((cell_pin, visit(cell_net)))
            copied[cell] = (master, mapped)
        return grafted_net(net)

    def clock_net(net, register):
        """Old clock net of a new register: the root or a unit's clock gate."""
        source = new.driver.get(net)
        if source is None:
            return net
        cell, pin = source
        if cell == "assign":
            return clock_net(pin, register)
        master, pins = new.cells[cell]
        if CLOCK_GATE.match(master) and cell.startswith("u_gate_") and cell in old.cells:
            return dict(old.cells[cell][1])["GCLK"]
        raise SystemExit(f"new register {register} is clocked by {master} {cell}, "
                         "which is not a unit's clock gate")

    rewired = {}
    for register in roots:
        master, pins = new.cells[register]
        mapped = []
        for pin, net in pins:
            if pin in outputs[master]:
                mapped.append((pin, grafted_net(net) if register in added else None))
            elif pin == "CLK":
                mapped.append((pin, clock_net(net, register) if register in added else None))
            else:
                mapped.append((pin, visit(net)))
        if register in added:
            copied[register] = (master, mapped)
        else:
            rewired[register] = {pin: net for pin, net in mapped if pin != "CLK" and net is not None}

    # Target netlist: old cells with the changed registers' inputs rewired,
    # then the copied cells and their nets
    pieces = []
    position = 0
    for match in INSTANCE.finditer(old.text):
        name = plain(match.group(2))
        if name in rewired:
            master, pins = old.cells[name]
            pins = [(pin, rewired[name].get(pin, net)) for pin, net in pins]
            body = ",\n".join(f"    .{pin}({net})" for pin, net in pins)
            pieces.append(old.text[position:match.start()])
            pieces.append(f"  {master} {match.group(2)}(\n{body}\n  );\n")
            position = match.end()
    pieces.append(old.text[position:])
    result = "".join(pieces)

    wires = sorted(set(net_map.values()))
    cells = []
    for name, (master, pins) in copied.items():
        body = ",\n".join(f"    .{pin}({net})" for pin, net in pins)
        instance = name if name in added else PREFIX + name
        cells.append(f"  {master} {verilog_name(instance)}(\n{body}\n  );\n")
    end = result.rindex("endmodule")
    result = result[:end] + "".join(f"  wire {wire};\n" for wire in wires) + "".join(cells) + result[end:]
    with open(args.output, "w") as handle:
        handle.write(result)

    registers_copied = sum(1 for name in copied if name in added)
    with open(args.summary, "w") as handle:
        handle.write(f"new registers\t{len(added)}\n")
        handle.write(f"changed registers\t{len(changed)}\n")
        handle.write(f"cells copied\t{len(copied)}\n")
        handle.write(f"nets copied\t{len(wires)}\n")
        for name in sorted(added):
            handle.write(f"new\t{name}\n")
        for name in sorted(changed):
            handle.write(f"changed\t{name}\n")
    print(f"new registers {len(added)}, changed {len(changed)}, cells copied {len(copied)} "
          f"({registers_copied} registers)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
