#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_vt_share.py  Threshold voltage mix of the final netlist
# -----------------------------------------------------------------------------

# Counts the cells of a flat netlist by threshold voltage and fails when the
# SLVT share is above the limit or a sequential cell is SLVT. Cells are the
# standard cells of the netlist less fill, decoupling and well tap cells,
# which carry no logic; macros are counted apart. A netlist that cannot be
# read, a cell that no library names or a netlist without cells fails.

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import is_clock_gate, is_flop, lef_files, read_lef, read_settings  # noqa: E402

MODULE   = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CELL     = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
PHYSICAL = ("CORE SPACER", "CORE WELLTAP")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of the final layout")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings that name the libraries")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=[], help="macro master, counted apart")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()
    text = open(args.netlist).read()
    modules = MODULE.findall(text)
    if len(modules) != 1 or len(re.findall(r"^\s*endmodule\b", text, re.M)) != 1:
        print(f"check_vt_share: {args.netlist} is not one whole module, as a flat netlist is")
        return 1

    settings = read_settings(args.settings)
    libraries = lef_files(args.settings, settings)
    missing = [path for path in libraries if not os.path.isfile(path)]
    if not libraries or missing:
        print(f"check_vt_share: libraries not found: {missing or 'none named in ' + args.settings}")
        return 1
    masters = read_lef(libraries)

    masters_used = Counter(master for master, _ in INSTANCE.findall(text) if master not in KEYWORDS)
    unknown = sorted(master for master in masters_used
                     if master not in args.macro and (not CELL.match(master) or master not in masters))
    if unknown:
        print(f"check_vt_share: cells that no library names: {unknown[:5]}")
        return 1

    by_vt = Counter()
    physical = 0
    macros = 0
    slvt_sequential = set()
    for master, count in masters_used.items():
        if master in args.macro:
            macros += count
            continue
        if masters[master]["class"] in PHYSICAL:
            physical += count
            continue
        vt = CELL.match(master).group(1)
        by_vt[vt] += count
        if vt == "SL" and (is_flop(master) or is_clock_gate(master) or master.startswith(("DHL", "DLL"))):
            slvt_sequential.add(master)

    cells = sum(by_vt.values())
    if cells == 0:
        print(f"check_vt_share: no standard cells in {args.netlist}")
        return 1
    share = 100.0 * by_vt["SL"] / cells
    passed = share <= args.limit and not slvt_sequential

    lines = [
        f"netlist          {args.netlist}",
        f"cells            {cells} (fill, decoupling and tap cells left out: {physical}; macros: {macros})",
    ]
    for vt, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        lines.append(f"{name:<16} {by_vt[vt]:>6}  {100.0 * by_vt[vt] / cells:6.2f}%")
    lines.append(f"SLVT limit       {args.limit:.2f}%")
    lines.append(f"SLVT sequential  {', '.join(sorted(slvt_sequential)) or 'none'}")
    lines.append(f"result           {'pass' if passed else 'FAIL'}")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"check_vt_share: SLVT {share:.2f}% of {cells} cells, limit {args.limit:.0f}%: "
          f"{'pass' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
