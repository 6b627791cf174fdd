#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan targets of the placed design
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict


# =============================================================================
# Settings and libraries
# =============================================================================

def settings_files(path):
    """The settings file and the files it sources beside it, in reading order"""
    files = [path]
    for name in re.findall(r"^source\s.*?(\w+\.tcl)\]\s*$", open(path).read(), re.M):
        files.append(os.path.join(os.path.dirname(path), name))
    return files


def read_settings(path):
    values = {}
    for file in settings_files(path):
        with open(file) as handle:
            for line in handle:
                match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
                if match and not match.group(2).startswith("["):
                    values[match.group(1)] = match.group(2).strip("{}\"")
    return values


def platform_folder():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    if os.environ.get("FLOW_HOME"):
        return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    return "/opt/orfs/flow/platforms/asap7"


def lef_files(settings_path, settings):
    text = "".join(open(file).read() for file in settings_files(settings_path))
    names = re.findall(r"\$lef_dir\s+([\w.$]+)\]", text)
    folder = os.path.join(platform_folder(), "lef")
    files = []
    for name in names:
        name = re.sub(r"\$(\w+)", lambda m: settings[m.group(1)], name)
        files.append(os.path.join(folder, name))
    return files


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    master = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_abstract_pins(path):
    """Centre of the first shape of each signal pin of a block abstract"""
    centres = {}
    supplies = set()
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) == 2:
                name = words[1]
            elif name is None:
                continue
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                supplies.add(name)
            elif words[0] == "RECT" and name not in centres:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                centres[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and words[1:] == [name]:
                name = None
    return {name: centre for name, centre in centres.items() if name not in supplies}


# =============================================================================
# DEF
# =============================================================================

def statements(handle, section):
    buffer = []
    for line in handle:
        if line.startswith("END " + section):
            return
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "signal_layers": defaultdict(int)}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "COMPONENTS":
                for text in statements(handle, "COMPONENTS"):
                    parts = text.split()
                    match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    place = None
                    if match:
                        place = (match.group(1), float(match.group(2)), float(match.group(3)), match.group(4))
                    design["components"][clean(parts[1])] = {"master": parts[2], "place": place}
            elif words[0] == "PINS":
                for text in statements(handle, "PINS"):
                    name = clean(text.split()[1])
                    layer = re.search(r"\+ LAYER (\w+)", text)
                    place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    design["pins"][name] = {
                        "layer": layer.group(1) if layer else None,
                        "place": (float(place.group(2)), float(place.group(3))) if place else None,
                        "direction": direction.group(1) if direction else "INPUT",
                        "special": "+ SPECIAL" in text,
                    }
            elif words[0] == "SPECIALNETS":
                for text in statements(handle, "SPECIALNETS"):
                    design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", text))
            elif words[0] == "NETS":
                for text in statements(handle, "NETS"):
                    name = clean(text.split()[1])
                    terminals = [(clean(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
                    design["nets"][name] = terminals
                    for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", text):
                        design["signal_layers"][layer] += 1
    return design


# =============================================================================
# Connectivity
# =============================================================================

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        for net, terminals in design["nets"].items():
            for terminal in terminals:
                self.pin_net[terminal] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        master = self.masters.get(self.design["components"][inst]["master"], {"pins": {}})
        return master["pins"].get(pin, "INPUT")

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def inputs(self, inst):
        pins = self.masters.get(self.master(inst), {"pins": {}})["pins"]
        return [pin for pin, kind in pins.items()
                if kind == "INPUT" and pin not in ("VDD", "VSS") and (inst, pin) in self.pin_net]

    def outputs(self, inst):
        pins = self.masters.get(self.master(inst), {"pins": {}})["pins"]
        return [pin for pin, kind in pins.items() if kind == "OUTPUT" and (inst, pin) in self.pin_net]

    def clock_port(self, net, depth=0):
        if net is None or depth > 64:
            return None
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                return pin
        source = self.driver(net)
        if source is None:
            return None
        inst, pin = source
        if pin == "GCLK" and (inst, "CLK") in self.pin_net:
            return self.clock_port(self.pin_net[(inst, "CLK")], depth + 1)
        inputs = self.inputs(inst)
        if len(inputs) == 1:
            return self.clock_port(self.pin_net[(inst, inputs[0])], depth + 1)
        return None

    def samples_other_domain(self, flop, domain):
        net = self.pin_net.get((flop, "D"))
        for _ in range(64):
            if net is None:
                return False
            if any(inst == "PIN" for inst, _ in self.design["nets"][net]):
                return True
            source = self.driver(net)
            if source is None:
                return False
            inst = source[0]
            if is_flop(self.master(inst)):
                return self.clock_port(self.pin_net.get((inst, "CLK"))) != domain
            inputs = self.inputs(inst)
            if len(inputs) != 1:
                return False
            net = self.pin_net[(inst, inputs[0])]
        return False

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "INPUT"]

    def enable_tree(self, net):
        """Nets that carry a net's value through buffers and inverter pairs, and the levels."""
        tree = set()
        inverted = set()
        level = [(net, False)] if net is not None else []
        depth = 0
        while level:
            following = []
            for current, parity in level:
                (inverted if parity else tree).add(current)
                for inst, pin in self.loads(current):
                    master = self.master(inst)
                    if not master.startswith(("BUF", "HB", "INV", "CKINV")) or len(self.outputs(inst)) != 1:
                        continue
                    output = self.pin_net[(inst, self.outputs(inst)[0])]
                    flips = master.startswith(("INV", "CKINV"))
                    if output not in tree and output not in inverted:
                        following.append((output, parity != flips))
            level = following
            depth += 1 if following else 0
        return tree, depth

    def next_in_chain(self, net):
        """Scan input or scan output port fed by a net, searched through repeaters."""
        frontier = [net]
        visited = set()
        for _ in range(32):
            found = []
            following = []
            for current in frontier:
                visited.add(current)
                for inst, pin in self.design["nets"].get(current, []):
                    if self.direction(inst, pin) != "INPUT":
                        continue
                    if inst == "PIN" and pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    elif inst != "PIN" and pin == "SI":
                        found.append((inst, pin))
                    elif inst != "PIN" and len(self.inputs(inst)) == 1 and len(self.outputs(inst)) == 1:
                        output = self.pin_net[(inst, self.outputs(inst)[0])]
                        if output not in visited:
                            following.append(output)
            if found:
                return found[0] if len(found) == 1 else None
            frontier = following
        return None


def is_flop(master):
    return master.startswith("DFF") or master.startswith("SDF")


def is_clock_gate(master):
    return master.startswith("ICG")


# =============================================================================
# Checks
# =============================================================================

# Antennas of each row from the west: channels 3 to 0 along the north edge and
# 4 to 7 along the south edge, the even antenna of a channel west of the odd
ROW_ANTENNAS = {
    "north": [6, 7, 4, 5, 2, 3, 0, 1],
    "south": [8, 9, 10, 11, 12, 13, 14, 15],
}
ROW_ORIENTATIONS = {"north": ("FN", "N"), "south": ("S", "FS")}


def span_text(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if high - low < 0.0005 else f"{low:.3f}..{high:.3f}"


def two_row_macros(macros, rows, settings, core, sizes, dbu, faults):
    """Boxes of two rows of facing pairs on the north and south core edges, and a summary"""
    if rows.split() != list(ROW_ANTENNAS):
        faults.append(f"macro_rows {{{rows}}} is not an arrangement this check knows")
        return [], ""
    macro_w, macro_h, site = sizes
    channel = float(settings["channel_width"]) * dbu
    row_gap = float(settings["macro_row_gap"]) * dbu
    corridor = float(settings["corridor_width"]) * dbu
    placed = {antenna: (name, place) for antenna, name, place in macros}
    boxes = []
    gaps = {"channel": [], "pair": [], "corridor": []}
    for row, order in ROW_ANTENNAS.items():
        row_boxes = []
        for position, antenna in enumerate(order):
            if antenna not in placed:
                continue
            name, place = placed[antenna]
            if place is None or place[0] not in ("FIXED", "FIRM", "PLACED"):
                faults.append(f"{name} is not placed")
                continue
            x, y = place[1], place[2]
            box = (x, y, x + macro_w, y + macro_h)
            boxes.append(box)
            row_boxes.append((position, antenna, box))
            expected = ROW_ORIENTATIONS[row][antenna % 2]
            if place[3] != expected:
                faults.append(f"antenna {antenna} is {place[3]}, expected {expected}")
            offset = box[3] - core[3] if row == "north" else box[1] - core[1]
            if abs(offset) > 0.5 * dbu:
                faults.append(f"antenna {antenna} stands {offset / dbu:.3f} um off the {row} core edge")
            if abs((x - core[0]) / site - round((x - core[0]) / site)) > 1e-6:
                faults.append(f"antenna {antenna} is off the site grid")
            if box[0] < core[0] or box[2] > core[2] or box[1] < core[1] or box[3] > core[3]:
                faults.append(f"antenna {antenna} leaves the core")

        # Channels within pairs, pairs back to back, the corridor between the halves
        for (west_position, west_antenna, west), (position, antenna, east) in zip(row_boxes, row_boxes[1:]):
            if position != west_position + 1:
                continue
            gap = east[0] - west[2]
            if position % 2 == 1:
                gaps["channel"].append(gap)
                if gap < channel:
                    faults.append(f"channel {west_antenna // 2} is {gap / dbu:.3f} um, least {channel / dbu:.3f} um")
            elif position == len(order) // 2:
                gaps["corridor"].append(gap)
                if gap < corridor:
                    faults.append(f"{row} corridor is {gap / dbu:.3f} um, least {corridor / dbu:.3f} um")
            else:
                gaps["pair"].append(gap)
                if not row_gap <= gap < row_gap + site:
                    faults.append(f"antennas {west_antenna} and {antenna} are {gap / dbu:.3f} um apart, "
                                  f"least {row_gap / dbu:.3f} um")
    if any(not values for values in gaps.values()):
        faults.append("no complete row")
        return boxes, ""
    summary = (f"{len(boxes)} in two rows in antenna order, facing pairs, channels of "
               f"{span_text([gap / dbu for gap in gaps['channel']])} um, pairs "
               f"{span_text([gap / dbu for gap in gaps['pair']])} um apart, corridors of "
               f"{span_text([gap / dbu for gap in gaps['corridor']])} um, flush north and south")
    return boxes, summary


# Port groups kept in order along their edge, with the axis along it
CLOCK_PORTS = ("clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_en")
PIN_GROUPS = {"ingest": 1, "output": 1, "clock and reset": 0, "register": 0, "scan": 0}


def pin_group(name):
    if name.startswith("s_axis_"):
        return "ingest"
    if name.startswith("m_axis_"):
        return "output"
    if name in CLOCK_PORTS:
        return "clock and reset"
    if name.startswith("cfg_"):
        return "register"
    if name.startswith(("scan_in[", "scan_out[")):
        return "scan"
    return None


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def layer_index(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", default="build/flow/3_place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/dmrs_jce.limits.toml")
    parser.add_argument("--pin-order", metavar="LEF")
    arguments = parser.parse_args()

    paths = [arguments.def_path, arguments.settings, arguments.limits]
    if arguments.pin_order:
        paths.append(arguments.pin_order)
    for path in paths:
        if not os.path.isfile(path):
            print(f"FAIL  missing file {path}")
            return 1

    settings = read_settings(arguments.settings)
    limits = tomllib.load(open(arguments.limits, "rb"))
    masters = read_lef(lef_files(arguments.settings, settings))
    design = read_def(arguments.def_path)
    netlist = Netlist(design, masters)
    report = Report()
    dbu = design["dbu"]

    # Outline
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    margin = float(settings["core_margin"]) * dbu
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_w = (core[2] - core[0]) / dbu
    core_h = (core[3] - core[1]) / dbu
    die_ratio = (die_x1 - die_x0) / (die_y1 - die_y0)
    low, high = (float(value) for value in settings["core_aspect_band"].split())
    die_w = (die_x1 - die_x0) / dbu
    die_h = (die_y1 - die_y0) / dbu
    fixed_w = float(settings["die_width"])
    fixed_h = float(settings["die_height"])
    report.check("fixed outline", abs(die_w - fixed_w) < 0.001 and abs(die_h - fixed_h) < 0.001,
                 f"die {die_w:.2f} x {die_h:.2f} um, fixed {fixed_w:.2f} x {fixed_h:.2f} um")
    report.check("die aspect", abs(die_ratio - float(settings["die_aspect"])) < 0.001,
                 f"die {(die_x1 - die_x0) / dbu:.2f} x {(die_y1 - die_y0) / dbu:.2f} um, ratio {die_ratio:.4f}")
    report.check("core aspect", low <= core_w / core_h <= high,
                 f"core {core_w:.2f} x {core_h:.2f} um, ratio {core_w / core_h:.4f}, band {low}..{high}")

    # Utilization: cells, taps and macros over the core
    area = 0.0
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in masters:
            unknown.add(master)
            continue
        width, height = masters[master]["size"]
        area += width * height
    utilization = area / (core_w * core_h)
    low, high = (float(value) for value in settings["utilization_band"].split())
    report.check("utilization", low <= utilization <= high and not unknown,
                 f"{100 * utilization:.2f}% of {core_w * core_h:.0f} um2, band {100 * low:.0f}..{100 * high:.0f}%"
                 + (f", masters without a view: {sorted(unknown)[:3]}" if unknown else ""))

    # Macros: antenna order and facing pairs, in one row on the north edge or in two rows
    macro_master = settings["macro_master"]
    macro_w, macro_h = (value * dbu for value in masters[macro_master]["size"])
    macros = []
    for name, component in design["components"].items():
        if masters.get(component["master"], {}).get("class", "").startswith("BLOCK"):
            index = re.search(r"g_sram[^0-9]*(\d+)", name)
            macros.append((int(index.group(1)) if index else -1, name, component["place"]))
    macros.sort()
    faults = []
    if len(macros) != 16 or [entry[0] for entry in macros] != list(range(16)):
        faults.append(f"found antennas {[entry[0] for entry in macros]}")
    site = masters[settings["site_name"]]["size"][0] * dbu
    channel = float(settings["channel_width"]) * dbu
    row_gap = float(settings["macro_row_gap"]) * dbu
    rows = settings.get("macro_rows")
    if rows is None:
        boxes = []
        for antenna, name, place in macros:
            if place is None or place[0] not in ("FIXED", "FIRM", "PLACED"):
                faults.append(f"{name} is not placed")
                continue
            x, y = place[1], place[2]
            boxes.append((x, y, x + macro_w, y + macro_h))
            expected = "FN" if antenna % 2 == 0 else "N"
            if place[3] != expected:
                faults.append(f"antenna {antenna} is {place[3]}, expected {expected}")
            if abs(y + macro_h - core[3]) > 0.5:
                faults.append(f"antenna {antenna} top {(y + macro_h) / dbu:.3f} is not on the core edge")
            if abs((x - core[0]) / site - round((x - core[0]) / site)) > 1e-6:
                faults.append(f"antenna {antenna} is off the site grid")
            if x < core[0] or x + macro_w > core[2]:
                faults.append(f"antenna {antenna} leaves the core")
        for index in range(1, len(boxes)):
            gap = boxes[index][0] - boxes[index - 1][2]
            if index % 2 == 1 and gap < channel:
                faults.append(f"channel {index // 2} is {gap / dbu:.3f} um")
            if index % 2 == 0 and not row_gap <= gap < row_gap + site:
                faults.append(f"pairs {index // 2 - 1} and {index // 2} are {gap / dbu:.3f} um apart, "
                              f"least {row_gap / dbu:.3f} um")
        report.check("macros", not faults, "; ".join(faults[:4]) if faults else
                     f"{len(boxes)} in antenna order, facing pairs, channels of "
                     f"{(boxes[1][0] - boxes[0][2]) / dbu:.3f} um, pairs {(boxes[2][0] - boxes[1][2]) / dbu:.3f} um "
                     f"apart, flush north")
    else:
        boxes, summary = two_row_macros(macros, rows, settings, core, (macro_w, macro_h, site), dbu, faults)
        report.check("macros", not faults, "; ".join(faults[:4]) if faults else summary)

    # Keep-outs: macro halos and the core
    halo_x = float(settings["macro_halo_x"]) * dbu
    halo_y = float(settings["macro_halo_y"]) * dbu
    halo_top = halo_y if rows is not None else 0.0
    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_top) for box in boxes]
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        place = component["place"]
        if master is None or master["class"].startswith("BLOCK") or place is None:
            continue
        width, height = master["size"]
        x0, y0 = place[1], place[2]
        x1, y1 = x0 + width * dbu, y0 + height * dbu
        if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
            intruders.append(f"{name} outside the core")
        for box in keepouts:
            if x1 > box[0] and x0 < box[2] and y1 > box[1] and y0 < box[3]:
                intruders.append(f"{name} in a macro halo")
                break
    unplaced = [name for name, component in design["components"].items() if component["place"] is None]
    report.check("keep-outs", not intruders and not unplaced,
                 f"{len(intruders)} cells in halos or outside the core, {len(unplaced)} unplaced"
                 + (f": {(intruders + unplaced)[:3]}" if intruders or unplaced else ""))

    # Pin sides
    width = die_x1 - die_x0
    centre = (die_x0 + die_x1) / 2
    span = float(settings["clock_pin_span"]) * width / 2
    sides = {"s_axis_": "west", "m_axis_": "east", "cfg_": "south", "scan_": "south",
             "clk": "south", "rst_n": "south"}
    wrong = []
    top_signal = layer_index(limits["routing"]["top_layer"])
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        side = min(distances, key=distances.get)
        if distances[side] > 0.5 * dbu:
            side = "inside"
        wanted = next((edge for prefix, edge in sides.items() if name.startswith(prefix)), None)
        if wanted != side:
            wrong.append(f"{name} on {side}")
        if name in ("clk", "cfg_clk") and abs(x - centre) > span:
            wrong.append(f"{name} {abs(x - centre) / dbu:.1f} um from the south centre")
        if layer_index(pin["layer"]) > top_signal:
            wrong.append(f"{name} on {pin['layer']}")
    report.check("pin sides", not wrong, "; ".join(wrong[:4]) if wrong else
                 f"{sum(not pin['special'] for pin in design['pins'].values())} ports on their edges")

    # Pin order of an earlier abstract
    if arguments.pin_order:
        abstract = read_abstract_pins(arguments.pin_order)
        source = os.path.basename(arguments.pin_order)
        placed = {name: pin["place"] for name, pin in design["pins"].items() if not pin["special"]}
        faults = [f"{name} not in the DEF" for name in sorted(abstract.keys() - placed.keys())]
        faults += [f"{name} not in {source}" for name in sorted(placed.keys() - abstract.keys())]
        faults += [f"{name} unplaced" for name in sorted(abstract.keys() & placed.keys()) if placed[name] is None]
        sizes = []
        first = None
        for group, axis in PIN_GROUPS.items():
            names = [name for name in abstract if pin_group(name) == group and placed.get(name)]
            new = sorted(names, key=lambda name: (placed[name][axis], name))
            old = sorted(names, key=lambda name: (abstract[name][axis], name))
            sizes.append(f"{group} {len(names)}")
            step = next((index for index in range(len(new)) if new[index] != old[index]), None)
            if step is not None and first is None:
                first = (f"{group} pin {step + 1} of {len(names)} from the {'south' if axis else 'west'} "
                         f"is {new[step]}, {source} has {old[step]}")
        if first:
            faults.insert(0, first)
        report.check("pin order", not faults, "; ".join(faults[:4]) if faults else
                     f"{', '.join(sizes)} in the order of {source}")

    # Routing layers
    signal_top = layer_index(settings["signal_layers"].split("-")[1])
    clock_top = layer_index(settings["clock_layers"].split("-")[1])
    supply_top = limits["routing"]["top_supply_layer"]
    high_wires = {layer: count for layer, count in design["signal_layers"].items() if layer_index(layer) > top_signal}
    faults = []
    if signal_top > top_signal or clock_top > top_signal:
        faults.append(f"signal or clock layers reach above {limits['routing']['top_layer']}")
    if settings["power_top_layer"] != supply_top or supply_top not in design["special_layers"]:
        faults.append(f"power grid does not reach {supply_top}")
    if high_wires:
        faults.append(f"signal wires on {sorted(high_wires)}")
    report.check("routing layers", not faults, "; ".join(faults) if faults else
                 f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, "
                 f"grid to {settings['power_top_layer']}")

    # Scan flops and chains
    flops = [name for name, component in design["components"].items() if is_flop(component["master"])]
    plain = [name for name in flops if not netlist.master(name).startswith("SDF")]
    chain_count = int(settings["scan_chain_count"])
    core_clock = settings["core_clock_port"]
    config_clock = settings["config_clock_port"]
    seen = {}
    faults = []
    lengths = []
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        net = netlist.pin_net.get(("PIN", port))
        expected = config_clock if chain == chain_count - 1 else core_clock
        order = []
        while net is not None and len(order) <= len(flops):
            step = netlist.next_in_chain(net)
            if step is None:
                faults.append(f"chain {chain} breaks after {len(order)} flops")
                break
            if step[0] == "PIN":
                if step[1] != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends on {step[1]}")
                break
            flop = step[0]
            if flop in seen:
                faults.append(f"{flop} on chains {seen[flop]} and {chain}")
                break
            seen[flop] = chain
            order.append(flop)
            domain = netlist.clock_port(netlist.pin_net.get((flop, "CLK")))
            if domain != expected:
                faults.append(f"chain {chain} holds {flop} of {domain}")
            net = netlist.pin_net.get((flop, "QN"))
        else:
            faults.append(f"chain {chain} has no scan input or loops")
        if order and netlist.samples_other_domain(order[-1], expected):
            faults.append(f"chain {chain} ends on first synchronizer stage {order[-1]}")
        lengths.append(len(order))
    missing = [name for name in flops if name not in seen]
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    report.check("scan chains", not faults, "; ".join(faults[:4]) if faults else
                 f"{chain_count} chains, {len(seen)} flops, lengths {min(lengths)}..{max(lengths)}")

    # Shift enable on a buffer tree
    enable_net = netlist.pin_net.get(("PIN", "scan_en"))
    limit = int(settings["scan_enable_fanout"])
    tree, depth = netlist.enable_tree(enable_net)
    fanouts = {net: len(netlist.loads(net)) for net in tree}
    port_fanout = fanouts.get(enable_net, 0)
    wide = [net for net, fanout in fanouts.items() if fanout > limit]
    off_tree = [name for name in flops if netlist.pin_net.get((name, "SE")) not in tree]
    report.check("scan enable tree", enable_net is not None and 0 < port_fanout and not wide and not off_tree,
                 f"port fanout {port_fanout}, {len(tree)} nets in {depth} levels, "
                 f"largest fanout {max(fanouts.values(), default=0)}, limit {limit}, "
                 f"{len(off_tree)} scan flops off the tree" + (f" such as {off_tree[0]}" if off_tree else ""))

    # Test enable of every clock gate on scan_en
    gates = [name for name, component in design["components"].items() if is_clock_gate(component["master"])]
    stray = [name for name in gates if netlist.pin_net.get((name, "SE")) not in tree]
    report.check("clock gate enables", gates and not stray,
                 f"{len(gates) - len(stray)} of {len(gates)} clock gates take SE from scan_en"
                 + (f", not {stray[0]} (SE on {netlist.pin_net.get((stray[0], 'SE'))})" if stray else ""))

    # Threshold voltage: sequential cells LVT, SLVT share of cells
    cells = [component["master"] for component in design["components"].values()
             if masters.get(component["master"], {}).get("class", "").startswith("CORE")
             and masters[component["master"]]["class"] != "CORE WELLTAP"]
    slvt = [master for master in cells if master.endswith("_SL")]
    slvt_sequential = sorted({master for master in slvt if is_flop(master) or is_clock_gate(master)
                              or master.startswith(("DHL", "DLL"))})
    share = len(slvt) / max(len(cells), 1)
    share_limit = float(settings["slvt_share_limit"])
    report.check("threshold voltage", cells and share <= share_limit and not slvt_sequential,
                 f"SLVT {100 * share:.2f}% of {len(cells)} cells, limit {100 * share_limit:.0f}%"
                 + (f", SLVT sequential cells {slvt_sequential[:3]}" if slvt_sequential else ""))

    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
