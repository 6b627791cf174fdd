#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_budgets.py  Power, delay-cell, drop and route budgets of a layout
# ---------------------------------------------------------------------------

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_recovery import (IR_NETS, InputError, delay_cells, ir_drops, power_figures,  # noqa: E402
                            route_overflow)

RULE = "-" * 78


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--power", required=True, help="power_windows.txt of the final netlist")
    parser.add_argument("--ir-report", required=True, help="static IR drop report of the final database")
    parser.add_argument("--grt-report", required=True, help="final global route congestion report")
    parser.add_argument("--power-limit", type=float, required=True, help="largest TT full-load power (mW)")
    parser.add_argument("--delay-limit", type=float, required=True, help="largest delay-cell share (%%)")
    parser.add_argument("--ir-limit", type=float, required=True, help="largest static drop per net (%%)")
    parser.add_argument("--overflow-limit", type=int, required=True)
    parser.add_argument("--report")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    rows = []
    errors = []

    def judge(target, reader, path, figure, limit, unit):
        try:
            value = figure(reader(path))
        except InputError as error:
            errors.append(str(error))
            rows.append((target, "n/a", f"<= {limit} {unit}", "FAIL"))
            return
        text = f"{value} {unit}" if isinstance(value, int) else f"{value:.2f} {unit}"
        rows.append((target, text, f"<= {limit} {unit}", "PASS" if value <= limit else "FAIL"))

    judge("std-cell power, TT full load", power_figures, arguments.power,
          lambda figures: figures["power"], arguments.power_limit, "mW")
    judge("delay cells, share of final cells", delay_cells, arguments.netlist,
          lambda figures: figures["share"], arguments.delay_limit, "%")
    for net in IR_NETS:
        judge(f"static drop {net}, default activity", ir_drops, arguments.ir_report,
              lambda drops, net=net: drops[net], arguments.ir_limit, "%")
    judge("global route tracks over capacity", route_overflow, arguments.grt_report,
          lambda overflow: overflow, arguments.overflow_limit, "tracks")

    lines = [RULE, "Budgets of the layout", RULE]
    for label, path in (("netlist", arguments.netlist), ("power", arguments.power),
                        ("IR drop", arguments.ir_report), ("congestion report", arguments.grt_report)):
        lines.append(f"{label:<18} {path}")
    lines += ["", f"{'target':<38} {'figure':>14} {'limit':>14}  verdict"]
    for target, value, limit, verdict in rows:
        lines.append(f"{target:<38} {value:>14} {limit:>14}  {verdict}")
    lines += [f"input error: {error}" for error in errors]
    missed = sum(1 for row in rows if row[3] != "PASS")
    lines += ["", f"budgets: {len(rows) - missed} met, {missed} missed" + (", inputs unread" if errors else "")]

    text = "\n".join(lines) + "\n"
    if arguments.report:
        pathlib.Path(arguments.report).write_text(text)
    sys.stdout.write(text)
    return 1 if missed or errors else 0


if __name__ == "__main__":
    sys.exit(main())
