# ---------------------------------------------------------------------------
# netlist_graph.py  Drivers and loads of a flat cell netlist
# ---------------------------------------------------------------------------

import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

INSTANCE    = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
ASSIGN      = re.compile(r"^\s*assign\s+((?:\\\S+\s|[^;\\])*);", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*|\\\S+)\s*;", re.M)
TOKEN       = re.compile(r"""\s*(?:
    (?P<escaped>\\\S+)
  | (?P<literal>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[.(){},:\[\]=])
  | (?P<other>\S)
  )""", re.X)
LITERAL     = re.compile(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ?_]+)")

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
BASE_BITS = {"b": 1, "o": 3, "h": 4}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


def is_constant(net):
    return net.startswith("1'b")


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "other":
            raise ValueError(f"unexpected text '{text[match.start(kind):match.start(kind) + 40].split()[0]}'")
        tokens.append((kind, match.group(kind)))
    return tokens + [("end", "")] * 3


def literal_bits(text):
    size, base, digits = LITERAL.fullmatch(text).groups()
    if not size:
        raise ValueError(f"constant {text} has no width")
    size = int(size)
    base = base.lower()
    digits = digits.lower().replace("_", "").replace("?", "z")
    if base in BASE_BITS:
        width = BASE_BITS[base]
        bits = "".join(digit * width if digit in "xz" else format(int(digit, 16), f"0{width}b")
                       for digit in digits)
    elif digits in ("x", "z"):
        bits = digits
    else:
        bits = format(int(digits), "b")

    # A constant shorter than its width is filled with x or z where its
    # leftmost digit is x or z, else with zeros
    fill = bits[0] if bits[0] in "xz" else "0"
    bits = (fill * size + bits)[-size:]
    return [f"1'b{bit}" for bit in bits]


class Netlist:

    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        if "endmodule" not in text:
            raise ValueError(f"{path} holds no complete module")

        # Ports bit by bit, and the ranges of vectors
        self.ports = {}
        self.vectors = {}
        for direction, _, high, low, name in DECLARATION.findall(text):
            name = net_name(name)
            if high:
                self.vectors[name] = (int(high), int(low))
            if direction == "wire":
                continue
            for bit in self.bits_of(name):
                self.ports[bit] = direction

        # Aliases from assign statements, target to source
        self.alias = {}
        for statement in ASSIGN.findall(text):
            try:
                tokens = tokenize(statement)
                targets, index = self.expression(tokens, 0)
                if tokens[index] != ("symbol", "="):
                    raise ValueError("no '='")
                sources, index = self.expression(tokens, index + 1)
                if tokens[index][0] != "end":
                    raise ValueError(f"unexpected '{tokens[index][1]}'")
            except ValueError as error:
                raise ValueError(f"{path}: assign {statement.strip()[:60]}: {error}") from None
            if len(targets) != len(sources):
                raise ValueError(f"{path}: assign {statement.strip()[:60]}: "
                                 f"{len(targets)} bits from {len(sources)}")
            for target, source in zip(targets, sources):
                self.alias[target] = source

        # Instances with their pins
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            name = net_name(name)
            try:
                connections = self.connections(body)
            except ValueError as error:
                raise ValueError(f"{path}: instance {name}: {error}") from None
            for pin, net in connections.items():
                if is_constant(net):
                    continue
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.masters[name] = master
            self.pins[name] = connections
        if not self.masters:
            raise ValueError(f"{path} holds no cell instance")

    def bits_of(self, name):
        if name not in self.vectors:
            return [name]
        high, low = self.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    # A pin joined to more than one bit gets one entry a bit, numbered from
    # the width less one down to zero, which assumes the cell declares it
    # [N-1:0] as the macros do
    def connections(self, body):
        tokens = tokenize(body)
        connections = {}
        index = 0
        while tokens[index][0] != "end":
            if tokens[index] != ("symbol", ".") or tokens[index + 1][0] != "name" \
                    or tokens[index + 2] != ("symbol", "("):
                raise ValueError(f"unexpected '{tokens[index][1]}' where a named pin should start")
            pin = tokens[index + 1][1]
            index += 3
            if tokens[index] == ("symbol", ")"):
                bits, single = [], False
            else:
                single = tokens[index] != ("symbol", "{")
                bits, index = self.expression(tokens, index)
            if tokens[index] != ("symbol", ")"):
                raise ValueError(f"pin .{pin} does not close, '{tokens[index][1]}' found")
            index += 1
            if tokens[index] == ("symbol", ","):
                index += 1
            if single and len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for position, net in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - position}]"] = net
        return connections

    def expression(self, tokens, index):
        """Bits of one connection, most significant first, and the next token"""
        kind, value = tokens[index]
        if (kind, value) == ("symbol", "{"):
            if tokens[index + 1][0] == "number" and tokens[index + 2] == ("symbol", "{"):
                count = int(tokens[index + 1][1])
                bits, index = self.expression(tokens, index + 2)
                if tokens[index] != ("symbol", "}"):
                    raise ValueError(f"replication does not close, '{tokens[index][1]}' found")
                return bits * count, index + 1
            bits = []
            while True:
                part, index = self.expression(tokens, index + 1)
                bits += part
                if tokens[index] == ("symbol", "}"):
                    return bits, index + 1
                if tokens[index] != ("symbol", ","):
                    raise ValueError(f"concatenation does not close, '{tokens[index][1]}' found")
        if kind == "literal":
            return literal_bits(value), index + 1
        if kind not in ("escaped", "name"):
            raise ValueError(f"unexpected '{value}' in a connection")

        name = net_name(value)
        index += 1
        if tokens[index] != ("symbol", "["):
            return self.bits_of(name), index
        if tokens[index + 1][0] != "number":
            raise ValueError(f"select of {name} is not a number")
        high = low = int(tokens[index + 1][1])
        index += 2
        if tokens[index] == ("symbol", ":"):
            if tokens[index + 1][0] != "number":
                raise ValueError(f"select of {name} is not a number")
            low = int(tokens[index + 1][1])
            index += 2
        if tokens[index] != ("symbol", "]"):
            raise ValueError(f"select of {name} does not close")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index + 1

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
