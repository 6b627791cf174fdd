#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_liberty.py  Change of the timing arcs between two block timing models
# -----------------------------------------------------------------------------

# Reads two Liberty views of the block (the older first) and prints, for each
# group of arcs, the range over its tables of the change of the table's
# largest entry (newer less older, ps), and the change of the input
# capacitance of s_axis_tdata (fF). A table counts when both views hold the
# same pin, related pin, timing type and table kind. The views must hold the
# same pins; a group without tables fails.

import re
import sys

TOKEN = re.compile(
    r'(pin|bus|timing|cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)'
    r'\s*\(([^)]*)\)\s*\{'
    r'|\{|\}'
    r'|related_pin\s*:\s*"([^"]*)"'
    r'|timing_type\s*:\s*(\w+)'
    r'|\bcapacitance\s*:\s*([-\d.]+)'
    r'|values\s*\(((?:[^)]|\n)*?)\)\s*;')
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")

GROUPS = [
    ("Clock tree path of clk, late",          lambda p: p == "clk", "max_clock_tree_path"),
    ("Clock tree path of clk, early",         lambda p: p == "clk", "min_clock_tree_path"),
    ("Clock tree path of cfg_clk, late",      lambda p: p == "cfg_clk", "max_clock_tree_path"),
    ("Clock tree path of cfg_clk, early",     lambda p: p == "cfg_clk", "min_clock_tree_path"),
    ("Setup of s_axis_*",                     lambda p: p.startswith("s_axis_"), "setup_rising"),
    ("Hold of s_axis_*",                      lambda p: p.startswith("s_axis_"), "hold_rising"),
    ("Clock to output of m_axis_*",           lambda p: p.startswith("m_axis_"), "rising_edge"),
    ("Setup of cfg_addr and cfg_wdata",       lambda p: p.startswith(("cfg_addr", "cfg_wdata")), "setup_rising"),
    ("Hold of cfg_addr and cfg_wdata",        lambda p: p.startswith(("cfg_addr", "cfg_wdata")), "hold_rising"),
    ("Clock to output of cfg_rdata",          lambda p: p.startswith("cfg_rdata"), "rising_edge"),
]


def read_view(path):
    """Pins with their capacitance and the largest entry of each arc table"""
    pins = {}
    stack = []
    pin = None
    timing = None
    for match in TOKEN.finditer(open(path).read()):
        kind, argument, related, timing_type, capacitance, values = match.groups()
        text = match.group(0)
        if kind:
            stack.append(kind)
            if kind == "pin":
                pin = argument.strip().strip('"')
                pins.setdefault(pin, {"capacitance": None, "arcs": {}})
            elif kind == "timing":
                timing = {"related": None, "type": None}
        elif text == "{":
            stack.append("other")
        elif text == "}":
            if stack and stack.pop() == "pin":
                pin = None
        elif related is not None and timing is not None:
            timing["related"] = related
        elif timing_type is not None and timing is not None:
            timing["type"] = timing_type
        elif capacitance is not None and pin and stack and stack[-1] == "pin":
            pins[pin]["capacitance"] = float(capacitance)
        elif values is not None and pin and timing and stack and stack[-1] in TABLES:
            numbers = [float(number) for number in NUMBER.findall(values)]
            if not numbers:
                raise ValueError(f"{path}: a table of {pin} without values")
            pins[pin]["arcs"][(timing["related"], timing["type"], stack[-1])] = max(numbers)
    return pins


def main():
    if len(sys.argv) != 3:
        print("usage: compare_liberty.py OLDER.lib NEWER.lib")
        return 1
    older, newer = (read_view(path) for path in sys.argv[1:3])
    if set(older) != set(newer) or not newer:
        print(f"compare_liberty: the pins differ: {sorted(set(older) ^ set(newer))[:5]}")
        return 1
    failed = 0
    for name, chosen, timing_type in GROUPS:
        changes = [arc_value - older[pin]["arcs"][arc]
                   for pin in newer if chosen(pin)
                   for arc, arc_value in newer[pin]["arcs"].items()
                   if arc[1] == timing_type and arc in older[pin]["arcs"]]
        if not changes:
            print(f"{name:<40} no tables")
            failed += 1
            continue
        print(f"{name:<40} {min(changes):+8.1f} to {max(changes):+8.1f} ps  ({len(changes)} tables)")
    capacitances = [newer[pin]["capacitance"] - older[pin]["capacitance"]
                    for pin in newer if pin.startswith("s_axis_tdata")
                    and None not in (newer[pin]["capacitance"], older[pin]["capacitance"])]
    if not capacitances:
        print("Input capacitance of s_axis_tdata       no pins")
        failed += 1
    else:
        print(f"{'Input capacitance of s_axis_tdata':<40} {min(capacitances):+8.2f} to {max(capacitances):+8.2f} fF"
              f"  ({len(capacitances)} pins)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
