#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_spares.py  Counts, ties, scan and spread of spare cells
# -----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Netlist, is_flop, lef_files, read_lef, read_settings  # noqa: E402

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}
SKIPPED_SECTIONS = ("VIAS", "SPECIALNETS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS",
                    "SLOTS", "STYLES", "PROPERTYDEFINITIONS", "SCANCHAINS", "PINPROPERTIES",
                    "COMPONENTMASKSHIFT")
MASTER_SUFFIX = re.compile(r"_ASAP7_75t_\w+$")


class DefError(Exception):
    pass


# =============================================================================
# DEF
# =============================================================================

def clean(name):
    return name.replace("\\", "")


def tokens_of(text):
    if '"' in text:
        return re.findall(r'"[^"]*"|\S+', text)
    return text.split()


def section_statements(lines, section):
    """Statements of one section with the number of their first line"""
    buffer = []
    start = None
    for number, line in lines:
        if line.startswith("END " + section):
            if buffer:
                yield start, " ".join(buffer)
            return
        text = line.strip()
        if not text:
            continue
        if not buffer:
            start = number
        buffer.append(text)
        if text.endswith(";"):
            yield start, " ".join(buffer)
            buffer = []
    raise DefError(f"section {section} has no END")


def skip_to_end(lines, section):
    for _, line in lines:
        if line.startswith("END " + section):
            return
    raise DefError(f"section {section} has no END")


def point(tokens, index, previous=None):
    """Point '( x y [extension] )' at index, with '*' taken from the previous point"""
    if tokens[index] != "(":
        raise ValueError(f"'(' expected, '{tokens[index]}' found")
    values = []
    for offset in (1, 2):
        if tokens[index + offset] == "*":
            if previous is None:
                raise ValueError("'*' in a first point")
            values.append(previous[offset - 1])
        else:
            values.append(int(tokens[index + offset]))
    close = index + 3 if tokens[index + 3] == ")" else index + 4
    if tokens[close] != ")":
        raise ValueError("point does not close")
    return (values[0], values[1]), close + 1


def skip_values(tokens, index):
    while tokens[index] not in ("+", ";"):
        index += 1
    return index


def parse_component(tokens):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise ValueError("not '- name master ... ;'")
    place = None
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise ValueError(f"'+' expected, '{tokens[index]}' found")
        keyword = tokens[index + 1]
        index += 2
        if keyword in PLACEMENTS:
            (x, y), index = point(tokens, index)
            if tokens[index] not in ORIENTS:
                raise ValueError(f"orientation '{tokens[index]}'")
            place = (keyword, x, y, tokens[index])
            index += 1
        elif keyword == "UNPLACED":
            pass
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 1
        elif keyword == "HALO":
            index += 5 if tokens[index] == "SOFT" else 4
        elif keyword == "ROUTEHALO":
            index += 3
        elif keyword == "PROPERTY":
            index = skip_values(tokens, index)
        else:
            raise ValueError(f"component keyword '{keyword}'")
    return clean(tokens[1]), {"master": tokens[2], "place": place}


def parse_pin(tokens):
    if len(tokens) < 6 or tokens[0] != "-" or tokens[2:4] != ["+", "NET"] or tokens[-1] != ";":
        raise ValueError("not '- name + NET net ... ;'")
    pin = {"net": clean(tokens[4]), "direction": "INPUT", "layer": None, "place": None, "special": False}
    index = 5
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise ValueError(f"'+' expected, '{tokens[index]}' found")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("SPECIAL", "PORT"):
            pin["special"] = pin["special"] or keyword == "SPECIAL"
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword in ("USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 1
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if keyword == "LAYER" and pin["layer"] is None:
                pin["layer"] = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            previous = None
            while tokens[index] == "(":
                previous, index = point(tokens, index, previous)
        elif keyword in PLACEMENTS:
            (x, y), index = point(tokens, index)
            if tokens[index] not in ORIENTS:
                raise ValueError(f"orientation '{tokens[index]}'")
            index += 1
            if pin["place"] is None:
                pin["place"] = (x, y)
        elif keyword.startswith("ANTENNA"):
            index = skip_values(tokens, index)
        else:
            raise ValueError(f"pin keyword '{keyword}'")
    return clean(tokens[1]), pin


def parse_wiring(tokens, index):
    """Length of one regular wiring statement in database units, and the next index"""
    length = 0
    while True:
        if tokens[index] in ("(", ")", "+", ";", "NEW"):
            raise ValueError(f"layer expected, '{tokens[index]}' found")
        index += 1
        if tokens[index] == "TAPER":
            index += 1
        elif tokens[index] == "TAPERRULE":
            index += 2
        if tokens[index] == "STYLE":
            index += 2
        current = None
        while tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "(":
                following, index = point(tokens, index, current)
                if current is not None:
                    length += abs(following[0] - current[0]) + abs(following[1] - current[1])
                current = following
            elif token == "MASK":
                index += 2
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise ValueError("RECT does not close")
                index += 7
            elif token == "VIRTUAL":
                current, index = point(tokens, index + 1, current)
            elif token == ")":
                raise ValueError("')' out of place")
            else:
                if current is None:
                    raise ValueError(f"via {token} before any point")
                index += 1
                if tokens[index] in ORIENTS:
                    index += 1
        if tokens[index] != "NEW":
            return length, index
        index += 1


def parse_net(tokens):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise ValueError("not '- name ... ;'")
    net = {"terminals": [], "wire": 0, "routed": False, "use": "SIGNAL"}
    index = 2
    while tokens[index] in ("(", "MUSTJOIN"):
        if tokens[index] == "MUSTJOIN":
            index += 1
        if tokens[index] != "(":
            raise ValueError("'(' expected after MUSTJOIN")
        net["terminals"].append((clean(tokens[index + 1]), clean(tokens[index + 2])))
        index += 3
        if tokens[index] == "+" and tokens[index + 1] == "SYNTHESIZED":
            index += 2
        if tokens[index] != ")":
            raise ValueError(f"terminal does not close, '{tokens[index]}' found")
        index += 1
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise ValueError(f"'+' expected, '{tokens[index]}' found")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            length, index = parse_wiring(tokens, index)
            net["wire"] += length
            net["routed"] = True
        elif keyword == "USE":
            net["use"] = tokens[index]
            index += 1
        elif keyword in ("SOURCE", "NONDEFAULTRULE", "SHIELDNET", "XTALK", "PATTERN", "ESTCAP", "WEIGHT",
                         "ORIGINAL", "FREQUENCY"):
            index += 1
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            index = skip_values(tokens, index)
        else:
            raise ValueError(f"net keyword '{keyword}'")
    return clean(tokens[1]), net


PARSERS = {"COMPONENTS": parse_component, "PINS": parse_pin, "NETS": parse_net}


def read_layout(path):
    """Components, pins and nets of a DEF, with every statement that could not be read"""
    design = {"dbu": None, "die": None, "components": {}, "pins": {}, "nets": {}, "wires": {},
              "routed": set(), "uses": {}, "unparsed": [], "sections": set()}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words or line[0] in " \t":
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] in PARSERS:
                section = words[0]
                declared = int(words[1])
                parser = PARSERS[section]
                count = 0
                for start, text in section_statements(lines, section):
                    count += 1
                    try:
                        name, entry = parser(tokens_of(text))
                    except (ValueError, IndexError) as error:
                        design["unparsed"].append((start, f"{section}: {error}: {text[:80]}"))
                        continue
                    if section == "COMPONENTS":
                        design["components"][name] = entry
                    elif section == "PINS":
                        design["pins"][name] = entry
                    else:
                        design["nets"][name] = entry["terminals"]
                        design["wires"][name] = entry["wire"]
                        design["uses"][name] = entry["use"]
                        if entry["routed"]:
                            design["routed"].add(name)
                if count != declared:
                    design["unparsed"].append((number, f"{section} declares {declared}, holds {count}"))
                design["sections"].add(section)
            elif words[0] in SKIPPED_SECTIONS:
                skip_to_end(lines, words[0])
    for section in PARSERS:
        if section not in design["sections"]:
            design["unparsed"].append((None, f"no {section} section"))
    if design["dbu"] is None or design["die"] is None:
        design["unparsed"].append((None, "no UNITS or DIEAREA"))
    for net, terminals in design["nets"].items():
        strays = [inst for inst, _ in terminals if inst != "PIN" and inst not in design["components"]]
        ports = [pin for inst, pin in terminals if inst == "PIN" and pin not in design["pins"]]
        if strays or ports:
            design["unparsed"].append((None, f"net {net} names unknown {(strays + ports)[0]}"))
    return design


def unparsed_text(entry):
    number, text = entry
    return text if number is None else f"line {number}: {text}"


def cell_centre(design, masters, name):
    """Centre of a placed instance in database units, or None"""
    component = design["components"][name]
    master = masters.get(component["master"])
    if component["place"] is None or master is None:
        return None
    _, x, y, orient = component["place"]
    width, height = (value * design["dbu"] for value in master["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# =============================================================================
# Report
# =============================================================================

class Report:
    def __init__(self):
        self.failures = 0
        self.lines = []

    def line(self, text):
        print(text)
        self.lines.append(text)

    def check(self, name, passed, detail):
        self.line(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1

    def write(self, path):
        if path:
            with open(path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


def kind_of(master):
    return MASTER_SUFFIX.sub("", master)


def is_tie(masters, master):
    return masters.get(master, {}).get("class", "") in ("CORE TIELOW", "CORE TIEHIGH")


def excluded_from_spread(masters, master):
    kind = masters.get(master, {}).get("class", "")
    return (not kind.startswith("CORE") or kind in ("CORE SPACER", "CORE WELLTAP", "CORE TIELOW", "CORE TIEHIGH")
            or master.startswith(("FILLER", "DECAP", "TAPCELL", "TIE")))


# =============================================================================
# Nearest spare
# =============================================================================

class Grid:
    """Points in square bins, for the nearest point of a query"""

    def __init__(self, points, box):
        x0, y0, x1, y1 = box
        self.size = max(math.sqrt((x1 - x0) * (y1 - y0) / max(len(points), 1)), 1.0)
        self.origin = (x0, y0)
        self.bins = {}
        for x, y in points:
            self.bins.setdefault(self.key(x, y), []).append((x, y))
        keys = list(self.bins)
        self.span = (min(key[0] for key in keys), max(key[0] for key in keys),
                     min(key[1] for key in keys), max(key[1] for key in keys))

    def key(self, x, y):
        return int((x - self.origin[0]) // self.size), int((y - self.origin[1]) // self.size)

    def nearest(self, x, y):
        column, row = self.key(x, y)
        best = math.inf
        ring = 0
        reach = max(abs(column - self.span[0]), abs(column - self.span[1]),
                    abs(row - self.span[2]), abs(row - self.span[3]))
        while ring <= reach:
            for bin_x in range(column - ring, column + ring + 1):
                for bin_y in (range(row - ring, row + ring + 1) if abs(bin_x - column) == ring
                              else (row - ring, row + ring)):
                    for px, py in self.bins.get((bin_x, bin_y), ()):
                        best = min(best, math.hypot(px - x, py - y))
            if best <= ring * self.size:
                break
            ring += 1
        return best


# =============================================================================
# Checks
# =============================================================================

def parse_requirements(parser, values):
    required = {}
    for value in values:
        match = re.fullmatch(r"(\w+)=(\d+)", value)
        if not match:
            parser.error(f"--require {value} is not KIND=COUNT")
        required[match.group(1)] = int(match.group(2))
    return required


def parse_distances(parser, values, required):
    default = None
    limits = {}
    for value in values:
        match = re.fullmatch(r"(?:(\w+)=)?(\d+(?:\.\d*)?)", value)
        if not match:
            parser.error(f"--max-distance {value} is not UM or KIND=UM")
        if match.group(1) is None:
            default = float(match.group(2))
        elif match.group(1) not in required:
            parser.error(f"--max-distance names {match.group(1)}, which no --require names")
        else:
            limits[match.group(1)] = float(match.group(2))
    return {kind: limits.get(kind, default) for kind in required}


def finish(report, path):
    report.line(f"check_spares: {report.failures} failed")
    report.write(path)
    return 1 if report.failures else 0


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cells of a layout to their counts, ties and spread.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--require", action="append", required=True, metavar="KIND=COUNT")
    parser.add_argument("--max-distance", action="append", default=[], metavar="UM|KIND=UM")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    required = parse_requirements(parser, arguments.require)
    limits = parse_distances(parser, arguments.max_distance, required)
    report = Report()

    for path in (arguments.def_path, arguments.settings):
        if not os.path.isfile(path):
            report.check("inputs", False, f"missing file {path}")
            return finish(report, arguments.report)

    # Inputs
    settings = read_settings(arguments.settings)
    lefs = lef_files(arguments.settings, settings)
    missing = [path for path in lefs if not os.path.isfile(path)]
    prefix = settings.get("spare_prefix")
    if missing or not lefs or not prefix:
        report.check("inputs", False, f"missing LEF files {missing}" if missing or not lefs
                     else f"{arguments.settings} gives no spare_prefix")
        return finish(report, arguments.report)
    masters = read_lef(lefs)
    try:
        design = read_layout(arguments.def_path)
    except (DefError, ValueError) as error:
        design = {"unparsed": [(None, str(error))]}
    unparsed = design["unparsed"]
    if unparsed:
        detail = f"{len(unparsed)} not read: " + "; ".join(unparsed_text(entry) for entry in unparsed[:3])
    else:
        detail = (f"{len(design['components'])} components, {len(design['pins'])} pins, "
                  f"{len(design['nets'])} nets read")
    report.check("DEF statements", not unparsed, detail)
    if unparsed:
        return finish(report, arguments.report)
    netlist = Netlist(design, masters)
    dbu = design["dbu"]

    # Spare cells, their kinds and clusters
    spare_name = re.compile(re.escape(prefix) + r"(\w+?)_(\d+)_(\d+)$")
    tie_name = re.compile(re.escape(prefix) + r"tie_(\d+)$")
    spares = {}
    ties = {}
    faults = []
    for name, component in design["components"].items():
        if not name.startswith(prefix):
            continue
        master = component["master"]
        if master not in masters:
            faults.append(f"{name} of {master} has no view")
            continue
        tie = tie_name.match(name)
        gate = spare_name.match(name)
        if tie:
            ties[name] = int(tie.group(1))
            if masters[master]["class"] != "CORE TIELOW":
                faults.append(f"{name} is {master}, not a low tie cell")
        elif gate:
            spares[name] = kind_of(master)
            if gate.group(1) != kind_of(master):
                faults.append(f"{name} is {master}")
        else:
            faults.append(f"{name} is named neither {prefix}KIND_CLUSTER_INDEX nor {prefix}tie_CLUSTER")
    clusters = {int(spare_name.match(name).group(2)) for name in spares}
    tied_clusters = set(ties.values())
    if clusters - tied_clusters:
        faults.append(f"clusters without a tie cell: {sorted(clusters - tied_clusters)[:5]}")
    if len(ties) != len(tied_clusters):
        faults.append(f"{len(ties)} tie cells for {len(tied_clusters)} clusters")

    # Share of cells and area, fillers, decaps and taps left out
    def area(name):
        width, height = masters[design["components"][name]["master"]]["size"]
        return width * height

    cells = [name for name, component in design["components"].items()
             if masters.get(component["master"], {}).get("class", "").startswith("CORE")
             and masters[component["master"]]["class"] not in ("CORE SPACER", "CORE WELLTAP")]
    spare_cells = list(spares) + list(ties)
    spare_area = sum(area(name) for name in spare_cells)
    cell_area = sum(area(name) for name in cells)
    report.check("spare cells", spares and not faults,
                 "; ".join(faults[:4]) if faults else f"no instance named {prefix}*" if not spares else
                 f"{len(spare_cells)} in {len(clusters)} clusters with their ties, {spare_area:.1f} um2, "
                 f"{100 * len(spare_cells) / max(len(cells), 1):.2f}% of {len(cells)} cells and "
                 f"{100 * spare_area / max(cell_area, 1e-9):.2f}% of {cell_area:.1f} um2 of cell area")
    if not spares:
        return finish(report, arguments.report)

    # Counts
    counts = {}
    for name in spare_cells:
        kind = kind_of(design["components"][name]["master"])
        counts[kind] = counts.get(kind, 0) + 1
    short = [f"{kind} {counts.get(kind, 0)} of {count}" for kind, count in required.items()
             if counts.get(kind, 0) < count]
    report.check("spare counts", not short, "short: " + "; ".join(short) if short else
                 ", ".join(f"{kind} {counts[kind]}" for kind in required) + " (each at least its count)")

    # Gates: inputs tied, outputs free
    def tie_net(net):
        source = netlist.driver(net) if net is not None else None
        return source is not None and source[0] != "PIN" and is_tie(masters, netlist.master(source[0]))

    def signal_pins(name, direction):
        pins = masters[design["components"][name]["master"]]["pins"]
        return [pin for pin, kind in pins.items() if kind == direction and pin not in ("VDD", "VSS")]

    def sinks(net, terminal):
        return [entry for entry in design["nets"].get(net, [])
                if entry != terminal and netlist.direction(*entry) == "INPUT"]

    gates = [name for name in spares if not is_flop(design["components"][name]["master"])]
    faults = []
    for name in gates:
        for pin in signal_pins(name, "INPUT"):
            net = netlist.pin_net.get((name, pin))
            if net is None:
                faults.append(f"{name} {pin} unconnected")
            elif not tie_net(net):
                faults.append(f"{name} {pin} on {net}, not a tie net")
        for pin in signal_pins(name, "OUTPUT"):
            net = netlist.pin_net.get((name, pin))
            loads = sinks(net, (name, pin)) if net is not None else []
            if loads:
                faults.append(f"{name} {pin} drives {' '.join(loads[0])} on {net}")
    report.check("spare gate ties", gates and not faults,
                 f"{len(faults)} wrong: " + "; ".join(faults[:4]) if faults else
                 f"{len(gates)} gates with every input on a tie net and no load on their outputs")

    # Flops: data tied, clocked, output only to the next scan input
    def scan_sinks(net):
        """Loads reached from a net through single-input cells"""
        found = []
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            visited.add(current)
            for inst, pin in sinks(current, None):
                if inst != "PIN" and len(netlist.inputs(inst)) == 1 and len(netlist.outputs(inst)) == 1 \
                        and not is_flop(netlist.master(inst)):
                    following = netlist.pin_net[(inst, netlist.outputs(inst)[0])]
                    if following not in visited:
                        frontier.append(following)
                else:
                    found.append((inst, pin))
        return found

    flops = [name for name in spares if is_flop(design["components"][name]["master"])]
    faults = []
    for name in flops:
        data = netlist.pin_net.get((name, "D"))
        clock = netlist.pin_net.get((name, "CLK"))
        scan_in = netlist.pin_net.get((name, "SI"))
        output = netlist.pin_net.get((name, "QN"))
        if not tie_net(data):
            faults.append(f"{name} D on {data}, not a tie net")
        if clock is None or tie_net(clock):
            faults.append(f"{name} CLK on {clock}")
        if scan_in is None or tie_net(scan_in):
            faults.append(f"{name} SI on {scan_in}, off the chains")
        loads = scan_sinks(output) if output is not None else []
        functional = [f"{inst} {pin}" for inst, pin in loads
                      if not (pin == "SI" and inst != "PIN") and not (inst == "PIN" and pin.startswith("scan_out"))]
        if not loads:
            faults.append(f"{name} QN drives no scan input")
        elif functional:
            faults.append(f"{name} QN drives {functional[0]}")
    report.check("spare flops", flops and not faults,
                 f"{len(faults)} wrong: " + "; ".join(faults[:4]) if faults else
                 f"{len(flops)} flops with D tied, clocked, QN only to scan inputs")

    # Spread: every other cell within reach of each kind
    spread_cells = [name for name in cells if not name.startswith(prefix)
                    and not excluded_from_spread(masters, design["components"][name]["master"])]
    centres = {name: cell_centre(design, masters, name) for name in spread_cells}
    unplaced = [name for name, centre in centres.items() if centre is None]
    for kind in required:
        points = [cell_centre(design, masters, name) for name in spare_cells
                  if kind_of(design["components"][name]["master"]) == kind]
        limit = limits[kind]
        if not points or None in points or not spread_cells or unplaced or limit is None:
            report.check(f"spread {kind}", False,
                         "no spares of this kind" if not points else
                         f"{points.count(None)} spares of this kind unplaced" if None in points else
                         "no cells to measure" if not spread_cells else
                         f"{len(unplaced)} unplaced cells, such as {unplaced[0]}" if unplaced else
                         "no --max-distance given for this kind")
            continue
        grid = Grid(points, design["die"])
        largest = (-1.0, None)
        total = 0.0
        for name in spread_cells:
            distance = grid.nearest(*centres[name]) / dbu
            total += distance
            if distance > largest[0]:
                largest = (distance, name)
        report.check(f"spread {kind}", largest[0] <= limit,
                     f"largest {largest[0]:.2f} um at {largest[1]}, mean {total / len(spread_cells):.2f} um "
                     f"over {len(spread_cells)} cells, limit {limit:g} um")

    return finish(report, arguments.report)


if __name__ == "__main__":
    sys.exit(main())
