#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_target_netlist.py  Patched netlist with the routed scan structure
# ---------------------------------------------------------------------------
"""Give a resynthesized netlist the scan structure of a routed database.

Every register that the database holds takes its scan flop master and the
scan input and scan enable that it has there, every clock gate takes its
scan enable, and each scan output port is driven by the last flop of its
chain. A register that the database lacks becomes a scan flop whose scan
input is tied low, to be stitched once it is placed. The database side is
the table that flow/eco_scan_table.tcl writes.
"""

import argparse
import re
import sys

NEW_FLOP_MASTER = "SDFHx1_ASAP7_75t_L"
INVERTER_MASTER = "INVx1_ASAP7_75t_L"

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_table(path):
    flops, gates, outputs = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if not fields or not fields[0]:
                continue
            kind = fields[0]
            if kind == "flop":
                name, master, si_kind, si_name, si_inv, se_kind, se_name, se_inv = fields[1:9]
                flops[plain_name(name)] = (master, si_kind, plain_name(si_name), int(si_inv),
                                           se_kind, plain_name(se_name), int(se_inv))
            elif kind == "icg":
                name, master, se_kind, se_name, se_inv = fields[1:6]
                gates[plain_name(name)] = (se_kind, plain_name(se_name), int(se_inv))
            elif kind == "out":
                name, _, src_kind, src_name, src_inv = fields[1:6]
                outputs[plain_name(name)] = (src_kind, plain_name(src_name), int(src_inv))
            else:
                raise SystemExit(f"unknown table line: {line.strip()}")
    return flops, gates, outputs


def parse_pins(body):
    pins = []
    for line in body.split("\n"):
        match = PIN.match(line)
        if not match:
            raise SystemExit(f"unparsed pin line: {line!r}")
        pins.append([match.group(1), match.group(2)])
    return pins


def format_instance(master, name, pins):
    lines = [f"    .{pin}({net})" for pin, net in pins]
    return f"  {master} {name} (\n" + ",\n".join(lines) + "\n  );\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("table")
    parser.add_argument("output")
    parser.add_argument("--new-flops", required=True, help="list of the new registers")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops, gates, outputs = read_table(args.table)

    # Output net of every register, by plain name
    instances = list(INSTANCE.finditer(text))
    if not instances:
        raise SystemExit("no instances found")
    qn_net = {}
    parsed = []
    for match in instances:
        master, name, body = match.group(1), match.group(2), match.group(3)
        pins = parse_pins(body)
        parsed.append((match, master, name, pins))
        if re.match(r"^(DFF|SDF)", master):
            nets = dict(pins)
            if "QN" not in nets:
                raise SystemExit(f"register {name} has no QN pin")
            qn_net[plain_name(name)] = nets["QN"]

    extra = []
    inverter_count = 0

    def source_net(kind, source, inverted, owner):
        nonlocal inverter_count
        if kind == "flop":
            if source not in qn_net:
                raise SystemExit(f"chain source {source} of {owner} is not in the netlist")
            net = qn_net[source]
        elif kind == "port":
            net = source
        else:
            raise SystemExit(f"unsupported source {kind} {source} of {owner}")
        if inverted:
            inverter_count += 1
            inverted_net = f"eco_scan_inverted_{inverter_count}"
            extra.append((f"  wire {inverted_net};\n",
                          format_instance(INVERTER_MASTER, f"eco_scan_inverter_{inverter_count}",
                                          [["A", net], ["Y", inverted_net]])))
            net = inverted_net
        return net

    output_driver = {}
    pieces = []
    position = 0
    new_flops = []
    kept_flops = 0
    for match, master, name, pins in parsed:
        pieces.append(text[position:match.start()])
        position = match.end()
        plain = plain_name(name)
        if re.match(r"^DFF", master):
            if plain in flops:
                db_master, si_kind, si_name, si_inv, se_kind, se_name, se_inv = flops[plain]
                si = source_net(si_kind, si_name, si_inv, plain)
                se = source_net(se_kind, se_name, se_inv, plain)
                pins = [pin for pin in pins if pin[0] not in ("SI", "SE")] + [["SE", se], ["SI", si]]
                master = db_master
                kept_flops += 1
            else:
                pins = [pin for pin in pins if pin[0] not in ("SI", "SE")] + [["SE", "scan_en"], ["SI", "1'b0"]]
                master = NEW_FLOP_MASTER
                new_flops.append(plain)
        elif re.match(r"^ICG", master):
            se_kind, se_name, se_inv = gates.get(plain, ("port", "scan_en", 0))
            se = source_net(se_kind, se_name, se_inv, plain)
            pins = [pin if pin[0] != "SE" else ["SE", se] for pin in pins]
        else:
            ports = [net.strip() for pin, net in pins if pin == "Y" and net.strip().startswith("scan_out[")]
            if ports:
                port = ports[0]
                output_driver[port] = name
                if port not in outputs:
                    raise SystemExit(f"{port} has no chain end in the table")
                if not re.match(r"^BUF", master) or len(pins) != 2:
                    raise SystemExit(f"{port} is driven by {master}, not a buffer")
                src_kind, src_name, src_inv = outputs[port]
                net = source_net(src_kind, src_name, src_inv, port)
                pins = [["A", net] if pin[0] == "A" else pin for pin in pins]
        pieces.append(format_instance(master, name, pins))
    pieces.append(text[position:])
    result = "".join(pieces)

    missing = sorted(set(flops) - set(qn_net))
    if missing:
        raise SystemExit(f"{len(missing)} registers of the database are not in the netlist, "
                         f"such as {missing[0]}")
    missing_ports = sorted(set(outputs) - set(output_driver))
    if missing_ports:
        raise SystemExit(f"scan outputs without a driver in the netlist: {missing_ports[:4]}")

    # Inverters go in ahead of the end of the module
    if extra:
        end = result.rindex("endmodule")
        result = result[:end] + "".join(wire for wire, _ in extra) + \
            "".join(cell for _, cell in extra) + result[end:]

    with open(args.output, "w") as handle:
        handle.write(result)
    with open(args.new_flops, "w") as handle:
        handle.write("\n".join(new_flops) + ("\n" if new_flops else ""))
    print(f"registers kept {kept_flops}, new {len(new_flops)}, "
          f"clock gates {sum(1 for p in parsed if p[1].startswith('ICG'))}, "
          f"scan inverters {inverter_count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
