#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_scan_shift.py  Scan chains traced and shifted on the netlist
# ---------------------------------------------------------------------------

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist_graph import Netlist, clock_root, is_buffer, is_flop, is_inverter  # noqa: E402

CHAINS       = 16
CONFIG_CHAIN = 15
CORE_CLOCK   = "clk"
CONFIG_CLOCK = "cfg_clk"
TOP          = "dmrs_jce"
BENCH_TOP    = "dmrs_jce_scan_tb"

# A flop's output gets 20 ps, so that a clock that reaches one flop through
# more zero-delay buffers or gates than its neighbour never samples the
# neighbour's new value
FLOP_OUTPUT_DELAY_NS = 0.02


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="project models of macros")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", help="chain table to use in place of the traced one")
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------

def trace_chain(netlist, chain):
    """Walk from scan_out back to scan_in through flops, buffers and inverters"""
    flops = []
    inverters = 0
    buffers = 0
    net = netlist.source(f"scan_out[{chain}]")
    for _ in range(100000):
        if net == f"scan_in[{chain}]":
            flops.reverse()
            return flops, inverters, buffers, None
        if netlist.ports.get(net) == "input":
            return flops, inverters, buffers, f"reaches port {net}"
        driver = netlist.driver.get(net)
        if driver is None:
            return flops, inverters, buffers, f"net {net} has no driver"
        instance, pin = driver
        master = netlist.masters[instance]
        if is_flop(master) and pin == "QN":
            flops.append(instance)
            inverters += 1
            net = netlist.pins[instance].get("SI")
        elif is_inverter(master):
            inverters += 1
            buffers += 1
            net = netlist.pins[instance].get("A")
        elif is_buffer(master):
            buffers += 1
            net = netlist.pins[instance].get("A")
        else:
            return flops, inverters, buffers, f"reaches {master} {instance} pin {pin}"
        if net is None:
            return flops, inverters, buffers, f"{instance} has no scan input"
        net = netlist.source(net)
    return flops, inverters, buffers, "does not end"


def trace_chains(netlist):
    rows = []
    errors = []
    on_chain = {}
    for chain in range(CHAINS):
        flops, inverters, buffers, error = trace_chain(netlist, chain)
        if error:
            errors.append(f"chain {chain} {error} after {len(flops)} flops")
        expected_clock = CONFIG_CLOCK if chain == CONFIG_CHAIN else CORE_CLOCK
        clocks = set()
        for instance in flops:
            if instance in on_chain:
                errors.append(f"{instance} is on chains {on_chain[instance]} and {chain}")
            on_chain[instance] = chain
            root, _ = clock_root(netlist, netlist.pins[instance].get("CLK"))
            clocks.add(root)
            if netlist.pins[instance].get("SE") is None:
                errors.append(f"{instance} has no shift enable")
        if clocks - {expected_clock}:
            errors.append(f"chain {chain} has flops on {sorted(map(str, clocks - {expected_clock}))}")
        rows.append((chain, len(flops), inverters % 2, buffers, expected_clock))

    flops = [name for name, master in netlist.masters.items() if is_flop(master)]
    missing = [name for name in flops if name not in on_chain]
    if missing:
        errors.append(f"{len(missing)} flops on no chain, first {missing[0]}")
    return rows, errors, len(flops)


def write_chain_table(path, rows, netlist_path):
    with open(path, "w") as stream:
        stream.write(f"# netlist {netlist_path}\n")
        stream.write(f"{'chain':<6} {'flops':>6} {'inverted':>9} {'buffers':>8}  clock\n")
        for chain, length, inverted, buffers, clock in rows:
            stream.write(f"{chain:<6} {length:>6} {inverted:>9} {buffers:>8}  {clock}\n")


def read_chain_table(path):
    rows = []
    with open(path) as stream:
        lines = [line for line in stream if not line.startswith("#")]
        for line in lines[1:]:
            chain, length, inverted, buffers, clock = line.split()
            rows.append((int(chain), int(length), int(inverted), int(buffers), clock))
    if len(rows) != CHAINS:
        raise ValueError(f"{path} lists {len(rows)} chains, not {CHAINS}")
    return rows


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

MODULE    = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.M | re.S)


def write_cell_models(kit_folder, masters, path):
    """Run-time copy of the kit's RVT models, renamed to the flavours in use"""
    modules = {}
    primitives = {}
    for source in sorted(pathlib.Path(kit_folder).glob("*.v")):
        if source.name == "dff.v":
            continue
        text = source.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            name = match.group(1)
            if name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name[: -len("_R")], match.group(0))

    lines = ["`timescale 1ns/10ps", ""]
    lines += primitives.values()
    missing = []
    for master in sorted(masters):
        flavour = re.match(r"(.*_ASAP7_75t)_(L|SL|R)$", master)
        if not flavour or flavour.group(1) not in modules:
            missing.append(master)
            continue
        text = modules[flavour.group(1)]
        text = re.sub(r"\b(\w+_ASAP7_75t)_R\b", rf"\1_{flavour.group(2)}", text)
        if is_flop(master):
            text = re.sub(r"\bbuf\s*\((QN?),", f"buf #({FLOP_OUTPUT_DELAY_NS}) (\\1,", text)
        lines += ["`celldefine", text, "`endcelldefine", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    return missing


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def run(arguments, out, say):
    netlist = Netlist(arguments.netlist)
    rows, errors, flop_count = trace_chains(netlist)
    write_chain_table(out / "chains.txt", rows, arguments.netlist)
    say(f"netlist {arguments.netlist}: {len(netlist.masters)} cells, {flop_count} flops")
    say(f"chains traced: {sum(row[1] for row in rows)} flops on {CHAINS} chains, "
        f"lengths {min(row[1] for row in rows)} to {max(row[1] for row in rows)}, "
        f"{sum(row[3] for row in rows)} buffers and inverters on the scan paths")
    for error in errors:
        say(f"FAIL trace: {error}")
    if arguments.chains:
        rows = read_chain_table(arguments.chains)
        say(f"shifting with the chain table {arguments.chains}")

    # Models and file list
    cell_masters = {master for master in netlist.masters.values() if "_ASAP7_75t_" in master}
    model_names = {pathlib.Path(model).stem for model in arguments.models}
    other_masters = {master for master in netlist.masters.values()
                     if "_ASAP7_75t_" not in master and master not in model_names}
    missing = write_cell_models(arguments.cell_models, cell_masters, out / "cells.v")
    missing += sorted(other_masters)
    if missing:
        say(f"FAIL models: no model for {', '.join(missing[:10])}")
        return 1
    with open(out / "files.f", "w") as stream:
        stream.write("\n".join([str(out / "cells.v"), *arguments.models, arguments.netlist,
                                arguments.bench]) + "\n")

    # Shift run
    plusargs = []
    for chain, length, inverted, _, _ in rows:
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={inverted}"]
    command = shlex.split(arguments.simulator) + ["-f", str(out / "files.f"), "--top", BENCH_TOP,
                                                   *plusargs]
    with open(out / "shift.cmd", "w") as stream:
        stream.write(shlex.join(command) + "\n")
    log_path = out / "shift.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=arguments.timeout)
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        say(f"FAIL shift: no end within {arguments.timeout} s ({log_path})")
        return 1
    except OSError as error:
        say(f"FAIL shift: {error}")
        return 1

    lines = log_path.read_text(errors="replace").splitlines()
    scan_lines = [line for line in lines if line.startswith("SCAN")]
    for line in scan_lines:
        say(line)
    passed = (returncode == 0 and scan_lines and scan_lines[-1] == "SCAN PASS"
              and not any("SCAN FAIL" in line for line in lines))
    if not passed:
        say(f"FAIL shift: exit {returncode} ({log_path})")
        return 1
    if errors:
        return 1
    say("scan shift: PASS")
    return 0


# The report repeats what is printed, so it names the netlist it read
def main():
    arguments = parse_arguments()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    report = []

    def say(line):
        print(line, flush=True)
        report.append(line)

    try:
        status = run(arguments, out, say)
    finally:
        (out / "report.txt").write_text("\n".join(report) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
