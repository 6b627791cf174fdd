#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_gated_flops.py  Share of flops clocked through a clock gate
# ---------------------------------------------------------------------------

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist_graph import Netlist, clock_root, is_flop  # noqa: E402

CLOCK_PORTS = ("clk", "cfg_clk")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--target", type=float, default=90.0, help="least share in percent")
    parser.add_argument("--report", help="file for the counts by clock and unit")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    netlist = Netlist(arguments.netlist)

    # Each flop's clock traced back to its port
    counts = collections.Counter()
    units = collections.Counter()
    untraced = []
    for instance, master in netlist.masters.items():
        if not is_flop(master):
            continue
        clock_net = netlist.pins[instance].get("CLK")
        root, gated = clock_root(netlist, clock_net) if clock_net else (None, False)
        if root not in CLOCK_PORTS:
            untraced.append(instance)
            continue
        counts[(root, gated)] += 1
        if not gated:
            unit = instance.split(".")[0]
            units[unit if unit.startswith("u_") else "top"] += 1

    flops = sum(counts.values()) + len(untraced)
    gated = sum(count for (_, is_gated), count in counts.items() if is_gated)
    if flops == 0:
        print(f"FAIL: {arguments.netlist} holds no flop")
        return 1
    share = 100.0 * gated / flops

    lines = [f"netlist {arguments.netlist}", ""]
    lines.append(f"{'clock':<10} {'gated':>8} {'free':>8}")
    for port in CLOCK_PORTS:
        lines.append(f"{port:<10} {counts[(port, True)]:>8} {counts[(port, False)]:>8}")
    lines.append("")
    lines.append(f"{'flops':<28} {flops:>8}")
    lines.append(f"{'behind a clock gate':<28} {gated:>8}")
    lines.append(f"{'clock not traced to a port':<28} {len(untraced):>8}")
    lines.append(f"{'gated share':<28} {share:>7.2f} %")
    lines.append(f"{'target':<28} {arguments.target:>7.2f} %")
    lines.append("")
    lines.append("free-running flops by unit")
    for unit, count in units.most_common():
        lines.append(f"  {unit:<26} {count:>8}")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(arguments.report).write_text(text + "\n")

    if untraced:
        print(f"FAIL: {len(untraced)} flops with a clock not traced to a port, first {untraced[0]}")
        return 1
    if share < arguments.target:
        print(f"FAIL: {share:.2f} % of flops behind a clock gate, target {arguments.target:.2f} %")
        return 1
    print("gated flops: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
