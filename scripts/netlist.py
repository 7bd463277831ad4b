"""Reading and editing a flat gate-level netlist as the layout tools write it."""
import re
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = r"\.(%s)\(\s*(\\\S+\s|[^()]*?)\s*\)"
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.cells = {}
        self.spans = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.ports = {}

        # Ports
        declaration = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
        for direction, high, low, name in declaration.findall(self.text):
            self.ports[name] = (direction, int(high) + 1 if high else 1)

        # Instances and their pins
        position = 0
        for statement in self.text.split(";"):
            start = position
            position += len(statement) + 1
            match = INSTANCE.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name, body = match.groups()
            name = name.strip()
            pins = {pin: net.strip() for pin, net in re.findall(PIN % r"\w+", body)}
            self.cells[name] = (master, pins)
            self.spans[name] = (start, position - 1)
            for pin, net in pins.items():
                if not net or net.startswith("{"):
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise SystemExit(f"{path}: no cells read")

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.cells[name][1].get(pin, "")

    def edited(self, changes):
        """Text with each (instance, pin, net) change made, later spans first."""
        text = self.text
        for name, pin, net in sorted(changes, key=lambda change: -self.spans[change[0]][0]):
            start, end = self.spans[name]
            block, count = re.subn(PIN % pin, f".{pin}({net})", text[start:end])
            if count != 1:
                raise SystemExit(f"{name}: pin {pin} found {count} times")
            text = text[:start] + block + text[end:]
        return text


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def trace_chain(netlist, chain):
    """Flops of one chain in shift order, the inversions from scan_in to
    scan_out modulo 2 (one at each QN), and where the chain ends."""
    net = f"scan_in[{chain}]"
    flops = []
    parity = 0
    while True:
        hops = follow(netlist, net, {"SI"}, parity)
        if len(hops) != 1:
            return flops, parity, "nothing" if not hops else f"{len(hops)} loads"
        kind, target, parity = hops[0]
        if kind == "port":
            return flops, parity, target
        if target in flops:
            return flops, parity, "a loop"
        flops.append(target)
        parity ^= 1
        net = netlist.net(target, "QN")


def follow(netlist, net, pins, parity=0, seen=None):
    """Loads on the given pins reached from a net through buffers and inverters,
    each with the number of inversions on the way, modulo 2."""
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, parity))
    for name, pin in netlist.loads.get(net, []):
        master = netlist.master(name)
        if pin in pins and master.startswith("SDF"):
            found.append(("flop", name, parity))
        elif pin == "A" and (is_buffer(master) or is_inverter(master)):
            found += follow(netlist, netlist.net(name, "Y"), pins, parity ^ is_inverter(master), seen)
    return found
