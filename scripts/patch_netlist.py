#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# patch_netlist.py  Logic change of a change file on a gate netlist
# -----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((\s*[^()]*?\s*)\)")


class ChangeError(Exception):
    pass


def net_text(name):
    """A net as the netlist writes it: escaped unless a plain identifier"""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# =============================================================================
# Change file
# =============================================================================

def read_change(path):
    gates = []
    moves = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "gate" and len(fields) >= 5 and len(fields) % 2 == 1:
                pins = dict(zip(fields[3::2], fields[4::2]))
                gates.append({"net": fields[1], "kind": fields[2], "pins": pins})
            elif fields[0] == "move" and len(fields) == 6:
                moves.append(dict(zip(("cell", "kind", "pin", "before", "after"), fields[1:])))
            else:
                raise ChangeError(f"{path}:{number}: line not read: {line.strip()}")
    if not gates or not moves:
        raise ChangeError(f"{path}: no gates or no moves")
    return gates, moves


# =============================================================================
# Netlist
# =============================================================================

def cell_matches(text):
    return (match for match in INSTANCE.finditer(text) if match.group(2) != "module")


def patch(text, gates, moves, suffix):
    module_end = text.rfind("endmodule")
    if text.count("endmodule") != 1 or module_end < 0:
        raise ChangeError("the netlist must hold exactly one module")

    nets = set()
    for match in re.finditer(r"^\s*(?:wire|input|output)\s*(?:\[[^]]*\])?\s*(\\\S+\s|\w+)", text, re.M):
        nets.add(net_name(match.group(1)))
    new_nets = [gate["net"] for gate in gates]
    for name in new_nets:
        if name in nets:
            raise ChangeError(f"new net {name} is already in the netlist")
    for gate in gates:
        for pin, net in gate["pins"].items():
            if net not in nets and net not in new_nets:
                raise ChangeError(f"no net {net} for {gate['net']}")

    # Moved inputs, each checked against the net it was worked out on
    instances = {net_name(match.group(3)): match for match in cell_matches(text)}
    edits = []
    for move in moves:
        match = instances.get(move["cell"])
        if match is None or not match.group(2).startswith(move["kind"] + "_"):
            raise ChangeError(f"{move['cell']} is not a {move['kind']} of the netlist")
        body_start = match.start(4)
        pins = {pin.group(1): pin for pin in CONNECTION.finditer(match.group(4))}
        pin = pins.get(move["pin"])
        if pin is None or net_name(pin.group(2)) != move["before"]:
            raise ChangeError(f"{move['cell']}/{move['pin']} is not on {move['before']}")
        edits.append((body_start + pin.start(2), body_start + pin.end(2), net_text(move["after"])))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    # New wires ahead of the first cell, new gates at the end of the module
    first_cell = next(cell_matches(text), None)
    if first_cell is None:
        raise ChangeError("the netlist holds no cell")
    wires = "".join(f"  wire {net_text(name)};\n" for name in new_nets)
    text = text[:first_cell.start()] + "\n" + wires + text[first_cell.start():]
    cells = []
    for gate in gates:
        connections = [f".Y({net_text(gate['net'])})"]
        connections += [f".{pin}({net_text(net)})" for pin, net in gate["pins"].items()]
        instance = "eco_" + re.sub(r"\W", "_", gate["net"])
        cells.append(f"  {gate['kind']}{suffix} {instance} (\n    " + ",\n    ".join(connections) + "\n  );\n")
    module_end = text.rfind("endmodule")
    return text[:module_end] + "".join(cells) + text[module_end:]


def main():
    parser = argparse.ArgumentParser(description="Apply the gates and moved inputs of a change file to a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("change")
    parser.add_argument("output")
    parser.add_argument("--suffix", required=True, help="library suffix of the new gates' cells")
    arguments = parser.parse_args()
    try:
        gates, moves = read_change(arguments.change)
        with open(arguments.netlist) as handle:
            text = handle.read()
        text = patch(text, gates, moves, arguments.suffix)
    except (ChangeError, OSError) as error:
        print(f"patch_netlist: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"patch_netlist: {len(gates)} gates added, {len(moves)} inputs moved, {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
