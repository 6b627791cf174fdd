#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_recovery.py  Power and area recovery against the previous layout
# ---------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist_graph import Netlist, clock_root, is_buffer, is_clock_gate, is_flop, is_inverter  # noqa: E402

CLOCK_PORTS      = ("clk", "cfg_clk")
DELAY_PREFIX     = "HB"
MACRO_PREFIX     = "fakeram"
LEFT_OUT         = (("taps", ("TAPCELL",)), ("fill and decaps", ("FILLER", "DECAP")), ("macros", (MACRO_PREFIX,)))
SINK_CLASSES     = ("cfg_clk data", "cfg_clk scan link", "clk scan link", "clk data",
                    "macro input", "output port", "logic")
NO_LOAD          = "no load"

POWER_GROUP      = "standard_cells"
POWER_COLUMNS    = ("window", "corner", "group", "leakage_mw", "total_mw")

IR_NETS          = ("VDD", "VSS")
IR_CORNER        = "slow"
IR_NET           = re.compile(r"^\s*Net\s*:\s*(\S+)\s*$")
IR_CORNER_ROW    = re.compile(r"^\s*Corner\s*:\s*(\S+)\s*$")
IR_DROP          = re.compile(r"^\s*Percentage drop\s*:\s*(\S+)\s*%\s*$")

CONGESTION       = "Max H / Max V / Total Congestion"
CONGESTION_TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")

RULE             = "-" * 92


class InputError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before-netlist", required=True)
    parser.add_argument("--after-netlist", required=True)
    parser.add_argument("--before-power", required=True, help="power_windows.txt of the previous layout")
    parser.add_argument("--after-power", required=True)
    parser.add_argument("--ir-report", required=True, help="static IR drop report of the new layout")
    parser.add_argument("--before-ir-report")
    parser.add_argument("--grt-report", required=True, help="final global route congestion report of the new layout")
    parser.add_argument("--before-grt-report")
    parser.add_argument("--delay-limit", type=float, default=5.0, help="largest delay-cell share (%%)")
    parser.add_argument("--power-limit", type=float, default=8.0, help="least TT power saving (%%)")
    parser.add_argument("--leakage-limit", type=float, default=20.0, help="least SS idle leakage saving (%%)")
    parser.add_argument("--ir-limit", type=float, default=1.5, help="largest static drop per net (%%)")
    parser.add_argument("--overflow-limit", type=int, default=0)
    parser.add_argument("--report")
    return parser.parse_args()


def read_text(path):
    try:
        return pathlib.Path(path).read_text(errors="replace")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None


# ---------------------------------------------------------------------------
# Delay cells
# ---------------------------------------------------------------------------

def is_chain_cell(netlist, instance):
    master = netlist.masters[instance]
    return (is_buffer(master) or is_inverter(master)) and set(netlist.pins[instance]) == {"A", "Y"}


def chain_sinks(netlist, net, fanout):
    """Pins and output ports behind a net, seen through delay cells, buffers and inverters"""
    sinks = set()
    ports = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.ports.get(net) == "output":
            ports.add(net)
        stack.extend(fanout.get(net, ()))
        for instance, pin in netlist.loads.get(net, ()):
            if is_chain_cell(netlist, instance):
                stack.append(netlist.pins[instance]["Y"])
            else:
                sinks.add((instance, pin))
    return sinks, ports


def sink_class(netlist, instance, pin, domains):
    master = netlist.masters[instance]
    if master.startswith(MACRO_PREFIX):
        return "macro input"
    if is_clock_gate(master):
        return "clk data"
    if not is_flop(master):
        return "logic"
    if pin not in ("D", "SI"):
        return "clk data"

    if instance not in domains:
        clock_net = netlist.pins[instance].get("CLK")
        root, _ = clock_root(netlist, clock_net) if clock_net else (None, False)
        domains[instance] = root if root in CLOCK_PORTS else None
    domain = domains[instance]
    if domain is None:
        return None
    if pin == "SI":
        return f"{domain} scan link"
    return f"{domain} data"


def delay_cells(path):
    try:
        netlist = Netlist(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    except ValueError as error:
        raise InputError(str(error)) from None

    # Instance counts
    figures = {"instances": len(netlist.masters)}
    final = len(netlist.masters)
    for label, prefixes in LEFT_OUT:
        figures[label] = sum(1 for master in netlist.masters.values() if master.startswith(prefixes))
        final -= figures[label]
    figures["final cells"] = final

    # Sinks of each delay cell
    fanout = collections.defaultdict(list)
    for target, source in netlist.alias.items():
        fanout[source].append(target)
    classes = collections.Counter()
    domains = {}
    untraced = set()
    for instance, master in netlist.masters.items():
        if not master.startswith(DELAY_PREFIX):
            continue
        output = netlist.pins[instance].get("Y")
        sinks, ports = chain_sinks(netlist, output, fanout) if output else (set(), set())
        found = {"output port"} if ports else set()
        for sink_instance, pin in sinks:
            kind = sink_class(netlist, sink_instance, pin, domains)
            if kind is None:
                untraced.add(sink_instance)
            else:
                found.add(kind)
        classes[next((kind for kind in SINK_CLASSES if kind in found), NO_LOAD)] += 1
    figures["delay cells"] = sum(classes.values())
    figures["classes"] = classes
    if untraced:
        raise InputError(f"{path}: {len(untraced)} flops fed by delay cells have a clock not traced "
                         f"to {' or '.join(CLOCK_PORTS)}, first {sorted(untraced)[0]}")
    if final <= 0:
        raise InputError(f"{path}: no final cells")
    figures["share"] = 100.0 * figures["delay cells"] / final
    return figures


# ---------------------------------------------------------------------------
# Power windows
# ---------------------------------------------------------------------------

def power_figures(path):
    lines = read_text(path).splitlines()
    header = lines[0].split() if lines else []
    missing = [column for column in POWER_COLUMNS if column not in header]
    if missing:
        raise InputError(f"{path}: no column {', '.join(missing)} in the title line")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields against {len(header)} titles")
        row = dict(zip(header, fields))
        rows[(row["window"], row["corner"], row["group"])] = row

    def figure(window, corner, column):
        row = rows.get((window, corner, POWER_GROUP))
        if row is None:
            raise InputError(f"{path}: no '{window} {corner} {POWER_GROUP}' row")
        try:
            return float(row[column])
        except ValueError:
            raise InputError(f"{path}: '{row[column]}' in {column} of '{window} {corner} {POWER_GROUP}'") from None

    return {"power": figure("full", "typical", "total_mw"),
            "idle leakage": figure("idle", "slow", "leakage_mw"),
            "full leakage": figure("full", "slow", "leakage_mw")}


# ---------------------------------------------------------------------------
# Static IR drop
# ---------------------------------------------------------------------------

def ir_drops(path):
    drops = {}
    net = None
    corner = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = IR_NET.match(line)
        if match:
            if net is not None:
                raise InputError(f"{path}:{number}: block of {match.group(1)} opens inside the block of {net}")
            net, corner = match.group(1), None
            continue
        match = IR_CORNER_ROW.match(line)
        if match:
            corner = match.group(1)
            continue
        if not line.lstrip().startswith("Percentage drop"):
            continue
        match = IR_DROP.match(line)
        if net is None or match is None:
            raise InputError(f"{path}:{number}: drop line not read: {line.strip()}")
        try:
            value = float(match.group(1))
        except ValueError:
            raise InputError(f"{path}:{number}: drop line not read: {line.strip()}") from None
        if corner == IR_CORNER:
            drops[net] = max(drops.get(net, value), value)
        net = None
    if net is not None:
        raise InputError(f"{path}: block of {net} ends without its drop")
    missing = [name for name in IR_NETS if name not in drops]
    if missing:
        raise InputError(f"{path}: no {IR_CORNER}-corner drop for {', '.join(missing)}")
    return drops


# ---------------------------------------------------------------------------
# Global route overflow
# ---------------------------------------------------------------------------

# The final congestion report of the global route stage, written when the
# routes are updated after the last repair, lists each gcell edge over the
# kept capacity with its excess; an empty report means none
CONGESTION_ENTRY = re.compile(r"comment:\s*capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)")


def route_overflow(path):
    text = read_text(path)
    kinds = text.count("violation type:")
    entries = CONGESTION_ENTRY.findall(text)
    if kinds != len(entries):
        raise InputError(f"{path}: {kinds} edges listed, {len(entries)} with a congestion figure")
    return sum(int(excess) for _, _, excess in entries)


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def measure(reader, path, errors):
    """Figure of one input, or None with the reason kept"""
    if path is None:
        return None
    try:
        return reader(path)
    except InputError as error:
        errors.append(str(error))
        return None


def change(before, after):
    return 100.0 * (after - before) / before


def main():
    arguments = parse_arguments()
    errors = []

    before_cells = measure(delay_cells, arguments.before_netlist, errors)
    after_cells = measure(delay_cells, arguments.after_netlist, errors)
    before_power = measure(power_figures, arguments.before_power, errors)
    after_power = measure(power_figures, arguments.after_power, errors)
    before_ir = measure(ir_drops, arguments.before_ir_report, errors)
    after_ir = measure(ir_drops, arguments.ir_report, errors)
    before_overflow = measure(route_overflow, arguments.before_grt_report, errors)
    after_overflow = measure(route_overflow, arguments.grt_report, errors)

    lines = [RULE, "Recovery against the previous layout", RULE]
    for label, path in (("before netlist", arguments.before_netlist), ("after netlist", arguments.after_netlist),
                        ("before power", arguments.before_power), ("after power", arguments.after_power),
                        ("before IR drop", arguments.before_ir_report), ("after IR drop", arguments.ir_report),
                        ("before congestion report", arguments.before_grt_report), ("after congestion report", arguments.grt_report)):
        lines.append(f"{label:<18} {path or 'not given'}")

    # Delay cells by sink class
    def cell_figure(figures, key, percent=False):
        if figures is None or key not in figures:
            return "n/a"
        return f"{figures[key]:.2f} %" if percent else f"{figures[key]}"

    lines += ["", RULE, "Delay cells by the pins they feed", RULE]
    lines.append(f"{'class':<34} {'before':>12} {'after':>12}")
    for kind in (*SINK_CLASSES, NO_LOAD):
        counts = [f"{figures['classes'][kind]}" if figures else "n/a" for figures in (before_cells, after_cells)]
        lines.append(f"{kind:<34} {counts[0]:>12} {counts[1]:>12}")
    for key, percent in (("delay cells", False), ("final cells", False), ("share", True),
                         ("instances", False), ("taps", False), ("fill and decaps", False), ("macros", False)):
        label = {"delay cells": "delay cells (HB*)", "share": "share of final cells",
                 "instances": "all instances"}.get(key, key)
        lines.append(f"{label:<34} {cell_figure(before_cells, key, percent):>12} "
                     f"{cell_figure(after_cells, key, percent):>12}")
    lines.append("")
    lines.append("A delay cell is followed through delay cells, buffers and inverters to the pins it feeds,")
    lines.append("and counts once, under the first class above that it reaches. Final cells are all instances")
    lines.append("less taps (TAPCELL*), fill and decaps (FILLER*, DECAP*) and macros (fakeram*). Flop pins other")
    lines.append("than D and SI, and clock-gate pins, count as clk data.")

    # Targets
    rows = []
    missed = 0

    def add_row(target, before, after, limit, passed):
        nonlocal missed
        if passed is None:
            verdict = "info"
        elif passed:
            verdict = "PASS"
        else:
            verdict = "FAIL"
            missed += 1
        rows.append((target, before, after, limit, verdict))

    share = after_cells["share"] if after_cells else None
    add_row("delay cells, share of final cells",
            cell_figure(before_cells, "share", True), cell_figure(after_cells, "share", True),
            f"<= {arguments.delay_limit:.2f} %", share is not None and share <= arguments.delay_limit)

    for key, target, limit in (("power", "std-cell power, TT full load", arguments.power_limit),
                               ("idle leakage", "std-cell leakage, SS idle", arguments.leakage_limit),
                               ("full leakage", "std-cell leakage, SS full load", None)):
        before = before_power[key] if before_power else None
        after = after_power[key] if after_power else None
        if before == 0.0:
            errors.append(f"{arguments.before_power}: {key} of the previous layout is 0")
        after_text = f"{after:.4f} mW" if after is not None else "n/a"
        passed = False if limit is not None else None
        if after is not None and before:
            step = change(before, after)
            after_text += f" ({step:+.1f} %)"
            if limit is not None:
                passed = step <= -limit
        add_row(target, f"{before:.4f} mW" if before is not None else "n/a", after_text,
                f"<= {-limit:+.1f} %" if limit is not None else "", passed)

    for net in IR_NETS:
        before = "not measured" if arguments.before_ir_report is None else "n/a"
        if before_ir:
            before = f"{before_ir[net]:.2f} %"
        after = after_ir[net] if after_ir else None
        add_row(f"static IR drop {net}, SS", before, f"{after:.2f} %" if after is not None else "n/a",
                f"<= {arguments.ir_limit:.2f} %", after is not None and after <= arguments.ir_limit)

    before = "not measured" if arguments.before_grt_report is None else "n/a"
    if before_overflow is not None:
        before = f"{before_overflow}"
    add_row("global route overflow", before, f"{after_overflow}" if after_overflow is not None else "n/a",
            f"<= {arguments.overflow_limit}",
            after_overflow is not None and after_overflow <= arguments.overflow_limit)

    lines += ["", RULE, "Targets", RULE]
    lines.append(f"{'target':<34} {'before':>12} {'after':>22} {'limit':>12}  verdict")
    for target, before, after, limit, verdict in rows:
        lines.append(f"{target:<34} {before:>12} {after:>22} {limit:>12}  {verdict}")
    lines.append("")
    lines.append("Power and leakage are those of the standard cells, with the change from before in parentheses.")
    lines.append(f"The IR drop is the worst {IR_CORNER}-corner figure of each net. Overflow is the tracks over the kept "
                 "capacity, summed over the edges of the final congestion report.")

    # Verdict
    lines.append("")
    for error in errors:
        lines.append(f"FAIL input: {error}")
    if missed or errors:
        lines.append(f"recovery: FAIL (targets missed {missed}, inputs not read {len(errors)})")
    else:
        lines.append("recovery: PASS")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.report).write_text(text + "\n")
    return 1 if missed or errors else 0


if __name__ == "__main__":
    sys.exit(main())
