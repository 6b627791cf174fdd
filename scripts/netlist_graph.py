# ---------------------------------------------------------------------------
# netlist_graph.py  Drivers and loads of a flat cell netlist
# ---------------------------------------------------------------------------

import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN   = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PORT     = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;", re.M)

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


class Netlist:

    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        if "endmodule" not in text:
            raise ValueError(f"{path} holds no complete module")

        # Ports, bit by bit
        self.ports = {}
        for direction, _, high, low, name in PORT.findall(text):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

        # Aliases from assign statements, target to source
        self.alias = {}
        for target, source in ASSIGN.findall(text):
            self.alias[net_name(target)] = net_name(source)

        # Instances with their pins
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            name = net_name(name)
            connections = {}
            for pin, net in PIN.findall(body):
                if not net or net.lstrip().startswith("{"):
                    continue
                net = net_name(net)
                connections[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.masters[name] = master
            self.pins[name] = connections
        if not self.masters:
            raise ValueError(f"{path} holds no cell instance")

    def source(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def net_driver(self, net):
        return self.driver.get(self.source(net))


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def clock_root(netlist, net, limit=64):
    """Port behind a clock pin and whether a clock gate lies on the way"""
    gated = False
    for _ in range(limit):
        net = netlist.source(net)
        if netlist.ports.get(net) == "input":
            return net, gated
        driver = netlist.driver.get(net)
        if driver is None:
            return None, gated
        instance, pin = driver
        master = netlist.masters[instance]
        if is_clock_gate(master) and pin == "GCLK":
            gated = True
            net = netlist.pins[instance].get("CLK")
        elif is_buffer(master) or is_inverter(master):
            net = netlist.pins[instance].get("A")
        else:
            return None, gated
        if net is None:
            return None, gated
    return None, gated
