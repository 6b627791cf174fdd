#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# wire_lengths.py  Wire length of the memory and output nets
# -----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import is_flop, lef_files, read_lef, read_settings  # noqa: E402
from check_spares import DefError, Report, cell_centre, read_layout, unparsed_text  # noqa: E402

RULE = "-" * 78
GROUPS = ("read", "write", "output")

# DEF orientations as maps of a point about the master's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# =============================================================================
# Macro pins
# =============================================================================

def macro_pins(paths):
    """Centre of each signal pin's shapes in the block masters (um)"""
    pins = {}
    for path in paths:
        master = None
        pin = None
        boxes = []
        block = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = words[1]
                    block = False
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    block = words[1] == "BLOCK"
                    if block:
                        pins[master] = {}
                elif words[0] == "PIN" and block:
                    pin = words[1]
                    boxes = []
                elif words[0] == "RECT" and pin is not None:
                    boxes.append([float(value) for value in words[-4:]])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if boxes:
                        pins[master][pin] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                             (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return pins


def macro_pin_place(design, masters, pins, inst, pin):
    """Pin centre of a placed macro in database units, or None"""
    component = design["components"][inst]
    if component["place"] is None or pin not in pins.get(component["master"], {}):
        return None
    _, x, y, orient = component["place"]
    turn = ORIENTATIONS[orient]
    width, height = masters[component["master"]]["size"]
    corners = [turn(0.0, 0.0), turn(width, height)]
    low_x = min(corner[0] for corner in corners)
    low_y = min(corner[1] for corner in corners)
    px, py = turn(*pins[component["master"]][pin])
    dbu = design["dbu"]
    return x + (px - low_x) * dbu, y + (py - low_y) * dbu


# =============================================================================
# Net groups
# =============================================================================

def pin_base(pin):
    return pin.split("[")[0]


def group_nets(design, masters):
    """Nets of the macro read data, the write data path and the output path"""
    macros = {name for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    groups = {group: set() for group in GROUPS}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst in macros and pin_base(pin) == "rd_out":
                groups["read"].add(net)
            elif inst in macros and pin_base(pin) == "wd_in":
                groups["write"].add(net)
            elif inst != "PIN" and pin == "D" and "u_tile_memory." in inst and "wr_data" in inst \
                    and is_flop(design["components"][inst]["master"]):
                groups["write"].add(net)
            if inst.startswith(("u_smoother.", "u_output.")) or (inst == "PIN" and pin.startswith("m_axis_")):
                groups["output"].add(net)
    return groups


def pin_span(design, masters, pins, net):
    """Half perimeter of the box around a net's pins in database units, or None"""
    points = []
    for inst, pin in design["nets"][net]:
        if inst == "PIN":
            points.append(design["pins"][pin]["place"])
        elif design["components"][inst]["master"] in pins:
            points.append(macro_pin_place(design, masters, pins, inst, pin))
        else:
            points.append(cell_centre(design, masters, inst))
    if any(entry is None for entry in points):
        return None
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Wire length of the read, write and output nets of layouts.")
    parser.add_argument("--def", dest="def_paths", action="append", required=True, metavar="DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    report = Report()

    missing = [path for path in arguments.def_paths + [arguments.settings] if not os.path.isfile(path)]
    if not missing:
        settings = read_settings(arguments.settings)
        lefs = lef_files(arguments.settings, settings)
        missing = [path for path in lefs if not os.path.isfile(path)] + ([] if lefs else ["LEF files"])
    if missing:
        report.check("inputs", False, f"missing {', '.join(missing)}")
        report.line(f"wire_lengths: {report.failures} failed")
        report.write(arguments.report)
        return 1
    masters = read_lef(lefs)
    pins = macro_pins(lefs)

    # Figures per DEF
    columns = []
    checks = []
    for number, path in enumerate(arguments.def_paths, 1):
        label = f"DEF {number}"
        try:
            design = read_layout(path)
        except (DefError, ValueError) as error:
            design = {"unparsed": [(None, str(error))]}
        unparsed = design["unparsed"]
        if unparsed:
            checks.append((f"{label} statements", False, f"{len(unparsed)} not read: "
                           + "; ".join(unparsed_text(entry) for entry in unparsed[:3])))
            columns.append(None)
            continue
        checks.append((f"{label} statements", True, f"{len(design['components'])} components, "
                       f"{len(design['nets'])} nets, {len(design['routed'])} routed"))
        dbu = design["dbu"]
        figures = {}
        for group, nets in group_nets(design, masters).items():
            spans = {net: pin_span(design, masters, pins, net) for net in nets}
            unplaced = [net for net, span in spans.items() if span is None]
            routed = [net for net in nets if net in design["routed"]]
            figures[group] = {
                "nets": len(nets),
                "routed nets": len(routed),
                "clock nets": sum(design["uses"][net] == "CLOCK" for net in nets),
                "routed wire (um)": sum(design["wires"][net] for net in routed) / dbu,
                "HPWL (um)": sum(span for span in spans.values() if span is not None) / dbu,
            }
            faults = []
            if not nets:
                faults.append("no nets")
            if unplaced:
                faults.append(f"{len(unplaced)} nets with a pin of no position, such as {sorted(unplaced)[0]}")
            checks.append((f"{label} {group}", not faults, "; ".join(faults) if faults else
                           f"{len(routed)} of {len(nets)} nets routed"))
        columns.append(figures)

    # Table
    report.line(RULE)
    report.line("Wire length by net group")
    report.line(RULE)
    for number, path in enumerate(arguments.def_paths, 1):
        report.line(f"DEF {number:<4} {path}")
    report.line("")
    report.line(f"{'group':<8} {'figure':<20}" + "".join(f"{'DEF ' + str(number):>14}"
                                                    for number in range(1, len(columns) + 1)))
    for group in GROUPS:
        for row, figure in enumerate(("nets", "routed nets", "clock nets", "routed wire (um)", "HPWL (um)",
                                      "routed / HPWL")):
            cells = []
            for figures in columns:
                if figures is None:
                    cells.append("n/a")
                    continue
                entry = figures[group]
                if figure == "routed / HPWL":
                    ratio = entry["routed wire (um)"] / entry["HPWL (um)"] if entry["HPWL (um)"] else 0
                    cells.append(f"{ratio:.3f}" if entry["routed nets"] else "-")
                elif figure == "routed wire (um)" and not entry["routed nets"]:
                    cells.append("-")
                elif isinstance(entry[figure], int):
                    cells.append(f"{entry[figure]:,}")
                else:
                    cells.append(f"{entry[figure]:,.1f}")
            report.line(f"{group if row == 0 else '':<8} {figure:<20}" + "".join(f"{cell:>14}" for cell in cells))
    report.line("")
    for name, passed, detail in checks:
        report.check(name, passed, detail)
    report.line(f"wire_lengths: {report.failures} failed")
    report.write(arguments.report)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
