#!/usr/bin/env python3
"""Cells, area and registers by unit of a gate-level netlist or a layout DEF"""
import argparse
import re
import sys
from collections import Counter, defaultdict

# Units by the first level of an instance name, in the order of the data path
UNITS = [
    ("ingress", ["u_ingress"]),
    ("capture", ["u_capture"]),
    ("sample reader", ["u_sample_reader"]),
    ("scheduler", ["u_scheduler"]),
    ("replica", ["u_replica"]),
    ("derotator", ["u_derotator"]),
    ("lanes and interpolators", ["g_lane", "g_interpolator"]),
    ("discriminator", ["u_discriminator"]),
    ("loop filter", ["u_loop_filter"]),
    ("state", ["u_state_port"]),
    ("egress", ["u_egress"]),
    ("clock gates", ["u_stream_clock_gate", "u_post_clock_gate", "u_select_clock_gate"]),
    ("reset registers", ["rst", "rst_port_n"]),
]
UNIT_OF_LEVEL = {level: unit for unit, levels in UNITS for level in levels}

# Parts of a unit that the table splits in a note below it
PARTS = {"g_lane": "lanes", "g_interpolator": "interpolators"}
UNIT_OF_PART = {part: UNIT_OF_LEVEL[level] for level, part in PARTS.items()}

# Cells added by the layout flow, by the names that its steps give them
CLOCK_TREE = "clock tree"
SCAN_ENABLE = "scan-enable tree"
PORT_BUFFERS = "port buffers"
TIES = "tie cells"
NAMED_CLASSES = [
    (CLOCK_TREE, re.compile(r"^(clkbuf_|clk_trunk_buffer_\d+$|clk_sram_buffer_\d+$)")),
    (PORT_BUFFERS, re.compile(r"^(input|output)\d+$")),
    ("scan flop data inverters", re.compile(r"_d_inv$")),
    ("repair buffers", re.compile(r"^rebuffer\d+$")),
    ("rebuilt gates", re.compile(r"^remap\d+$")),
    ("slew repair buffers", re.compile(r"^load_slew\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
]
CLASS_ORDER = [CLOCK_TREE, SCAN_ENABLE, PORT_BUFFERS, TIES] + [name for name, _ in NAMED_CLASSES[2:]]

# Spare cells for metal-only changes, flops and ties included, whatever
# their nets; used spares keep their names and stay in this class.
SPARES = "spare cells"
SPARE = re.compile(r"^spare_\d+_\d+$")
CLASS_ORDER.append(SPARES)

# Names that synthesis gives to its own cells; only these, and the gates of
# the metal revision that the RTL instantiates, are placed by their cones
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
REVISION_GATE = re.compile(r"\.u_metal_revision\.g_bit\[\d\]\.u_gate$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
FLOP = re.compile(r"^(DFF|SDF)")


class Failure(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.block = False
        self.directions = {}
        self.clock_pins = set()

    @property
    def sequential(self):
        return self.block or bool(self.clock_pins)


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            master = Master(match.group(1))
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                master.area = float(size.group(1)) * float(size.group(2))
            master.block = bool(re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                name, pin_body = pin.groups()
                use = re.search(r"USE\s+(\w+)", pin_body)
                use = use.group(1) if use else "SIGNAL"
                if use in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                master.directions[name] = direction.group(1) if direction else "INPUT"
                if use == "CLOCK" or name in ("CLK", "clk"):
                    master.clock_pins.add(name)
            masters[master.name] = master
    if not masters:
        raise Failure("no cell masters in the LEF files")
    return masters


class Design:
    """Instances, their masters and the nets between them, bit by bit"""

    def __init__(self):
        self.instances = {}
        self.connections = defaultdict(list)
        self.ports = {}
        self.port_nets = {}

    def connect(self, net, instance, pin):
        self.connections[net].append((instance, pin))


# Verilog netlist as synthesis and the router write it
INSTANCE_HEAD = re.compile(r"^[ \t]*(\S+)[ \t]+(\S+)[ \t]*\(", re.M)
STATEMENT = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_]\w*)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_verilog(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not re.search(r"^\s*endmodule\b", text, re.M):
        raise Failure("no endmodule, the file is cut short")
    if re.search(r"^\s*assign\b", text, re.M):
        raise Failure("assign statements are not read")

    design = Design()
    widths = {}
    for kind, high, low, name in DECLARATION.findall(text):
        name = plain(name)
        bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
        widths[name] = bits
        if kind != "wire":
            for bit in bits:
                design.ports[bit] = "INPUT" if kind == "input" else "OUTPUT"
                design.port_nets[bit] = bit

    def bits_of(expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            return [bit for part in expression[1:-1].split(",") for bit in bits_of(part)]
        if re.match(r"^\d+'[bh]", expression) or ":" in expression:
            raise Failure(f"constant or part select {expression} on a pin is not read")
        name = plain(expression)
        return widths.get(name, [name]) if not name.endswith("]") else [name]

    heads = sum(1 for master, _ in INSTANCE_HEAD.findall(text) if master not in KEYWORDS)
    for master, name, body in STATEMENT.findall(text):
        if master in KEYWORDS:
            continue
        name = plain(name)
        design.instances[name] = master
        pins = PIN.findall(body)
        if len(pins) != len(re.findall(r"\.\w+\s*\(", body)):
            raise Failure(f"unparsed pin connection of {name}")
        for pin, expression in pins:
            bits = bits_of(expression)
            if len(bits) == 1:
                design.connect(bits[0], name, pin)
            else:
                # Bus pins of the SRAMs, most significant bit first
                for index, bit in enumerate(reversed(bits)):
                    design.connect(bit, name, f"{pin}[{index}]")
    if heads != len(design.instances):
        raise Failure(f"{heads} instance statements but {len(design.instances)} read")
    return design


def read_def(path):
    design = Design()
    section = None
    declared = {}
    counts = Counter()
    statement = []
    routing = False
    try:
        layout = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if words[0] == "-":
                statement = []
                routing = False
                counts[section] += 1
            # Routing of a net follows its first plus sign and is not needed
            if not routing:
                statement.append(line)
                routing = section == "NETS" and "+" in line
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            if section == "COMPONENTS":
                words = text.split()
                if len(words) < 3:
                    raise Failure(f"unparsed component: {text.strip()[:80]}")
                design.instances[plain(words[1])] = words[2]
            elif section == "PINS":
                name = plain(text.split()[1])
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                if not re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                    design.ports[name] = direction.group(1) if direction else "INPUT"
            elif section == "NETS":
                head = text.split("+", 1)[0]
                net = plain(head.split()[1])
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance == "PIN":
                        design.port_nets[plain(pin)] = net
                    else:
                        design.connect(net, plain(instance), plain(pin))
            statement = []
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            raise Failure(f"no {section} section, the file is cut short or holds no layout")
        if counts[section] != declared[section]:
            raise Failure(f"{section} declares {declared[section]} but holds {counts[section]}, "
                          "the file is cut short")
    return design


def level_of(name):
    match = re.match(r"[A-Za-z_][A-Za-z0-9_]*", name)
    return match.group(0) if match else ""


def classify(design, masters):
    unknown = sorted({master for master in design.instances.values() if master not in masters})
    if unknown:
        raise Failure(f"unknown masters: {', '.join(unknown[:10])}")
    missing_area = sorted({master for master in design.instances.values() if masters[master].area is None})
    if missing_area:
        raise Failure(f"masters without a size: {', '.join(missing_area[:10])}")

    # Drivers and loads of every net
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for port, net in design.port_nets.items():
        if port not in design.ports:
            raise Failure(f"net {net} connects the unknown port {port}")
    port_loads = {net for port, net in design.port_nets.items() if design.ports[port] == "OUTPUT"}
    for net, terminals in design.connections.items():
        for instance, pin in terminals:
            if instance not in design.instances:
                raise Failure(f"net {net} connects the unknown instance {instance}")
            master = masters[design.instances[instance]]
            direction = master.directions.get(pin)
            if direction is None:
                raise Failure(f"{instance} ({master.name}) has no pin {pin}")
            if direction == "OUTPUT":
                drivers[net].append(instance)
            else:
                loads[net].append((instance, pin))

    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for net, terminals in design.connections.items():
        for instance, pin in terminals:
            if masters[design.instances[instance]].directions[pin] == "OUTPUT":
                outputs[instance].append(net)
            else:
                inputs[instance].append((net, pin))

    classes = {}
    units = {}
    parts = {}
    macros = {}

    # Physical cells, ties, macros and registers
    for name, master_name in design.instances.items():
        master = masters[master_name]
        if PHYSICAL.match(master_name):
            classes[name] = "physical"
        elif SPARE.match(name):
            classes[name] = SPARES
        elif TIE.match(master_name):
            classes[name] = TIES
        elif master.sequential:
            unit = UNIT_OF_LEVEL.get(level_of(name))
            if unit is None:
                raise Failure(f"unassigned register or macro {name} ({master_name})")
            if master.block:
                macros[name] = unit
            units[name] = unit
            if level_of(name) in PARTS:
                parts[name] = PARTS[level_of(name)]

    # Buffer trees of the clock and the scan enable, by their connections
    def tree(port, through_gates):
        found = set()
        queue = [design.port_nets[port]] if port in design.port_nets else []
        while queue:
            net = queue.pop()
            for instance, _ in loads[net]:
                master_name = design.instances[instance]
                gate = through_gates and masters[master_name].sequential and master_name.startswith("ICG")
                if (REPEATER.match(master_name) or gate) and instance not in found:
                    found.add(instance)
                    queue.extend(outputs[instance])
        return {instance for instance in found if not masters[design.instances[instance]].sequential}

    clock_cells = tree("clk_core", True)
    scan_cells = tree("scan_en", False)

    # The scan-enable tree takes its buffers whatever step named them, and
    # only the port buffer on scan_en stays with the port buffers.
    for name in design.instances:
        if name in classes or name in units:
            continue
        named = [label for label, pattern in NAMED_CLASSES if pattern.search(name)]
        if name in clock_cells or named[:1] == [CLOCK_TREE]:
            classes[name] = CLOCK_TREE
        elif named[:1] == [PORT_BUFFERS]:
            classes[name] = PORT_BUFFERS
        elif name in scan_cells:
            classes[name] = SCAN_ENABLE
        elif named:
            classes[name] = named[0]

    # Combinational cells by their cones
    # A synthesis cell goes to the unit with the most registers and macros in
    # its fan-out cone, or failing any, in its fan-in cone. Ties go to the
    # unit that comes first by name. The walk passes through every
    # combinational cell, buffers of the layout flow included.
    endpoints = sorted(units, key=lambda name: (units[name], parts.get(name, ""), name))
    index = {name: position for position, name in enumerate(endpoints)}
    spans = {}
    part_spans = {}
    for position, name in enumerate(endpoints):
        first, _ = spans.get(units[name], (position, position))
        spans[units[name]] = (first, position + 1)
        if name in parts:
            first, _ = part_spans.get(parts[name], (position, position))
            part_spans[parts[name]] = (first, position + 1)

    combinational = [name for name in design.instances
                     if name not in units and classes.get(name) != "physical"]
    successors = defaultdict(set)
    predecessors = defaultdict(set)
    fanout_bits = defaultdict(int)
    fanin_bits = defaultdict(int)
    drives_port = set()
    for name in combinational:
        for net in outputs[name]:
            if net in port_loads:
                drives_port.add(name)
            for load, pin in loads[net]:
                if load in units:
                    if pin not in masters[design.instances[load]].clock_pins:
                        fanout_bits[name] |= 1 << index[load]
                else:
                    successors[name].add(load)
                    predecessors[load].add(name)
        for net, _ in inputs[name]:
            for driver in drivers[net]:
                if driver in units:
                    fanin_bits[name] |= 1 << index[driver]

    order = topological(combinational, successors, predecessors)
    for name in reversed(order):
        for successor in successors[name]:
            fanout_bits[name] |= fanout_bits[successor]
    for name in order:
        for predecessor in predecessors[name]:
            fanin_bits[name] |= fanin_bits[predecessor]

    tied = set()

    def largest(bits, spans=spans, name=None):
        found = []
        for unit in sorted(spans):
            first, last = spans[unit]
            count = ((bits >> first) & ((1 << (last - first)) - 1)).bit_count()
            if count:
                found.append((-count, unit))
        if not found:
            return None
        found.sort()
        if name and len(found) > 1 and found[0][0] == found[1][0]:
            tied.add(name)
        return found[0][1]

    cone_units = {}
    counts = Counter()
    for name in combinational:
        gate = name not in classes
        cone_units[name] = largest(fanout_bits[name], name=name)
        if cone_units[name] is None:
            cone_units[name] = largest(fanin_bits[name], name=name)
            counts["fan-in"] += gate and cone_units[name] is not None
        elif gate and largest(fanin_bits[name]) not in (None, cone_units[name]):
            counts["crossing"] += 1
    counts["tied"] = len(tied - set(classes))
    for name in combinational:
        if name in classes:
            continue
        if not (SYNTHESIS_NAME.match(name) or REVISION_GATE.search(name)):
            raise Failure(f"unassigned cell {name} ({design.instances[name]}): no class for its name")
        if cone_units[name]:
            units[name] = cone_units[name]
            unit_parts = {part: span for part, span in part_spans.items() if UNIT_OF_PART[part] == units[name]}
            if unit_parts:
                bits = fanout_bits[name] or fanin_bits[name]
                parts[name] = largest(bits, unit_parts)
        elif name in drives_port:
            # Cells with no register on either side that drive an output
            # (the scan outputs held low before the chains are stitched)
            classes[name] = PORT_BUFFERS
        else:
            raise Failure(f"unassigned cell {name} ({design.instances[name]}): "
                          "no register in its fan-out or fan-in cone")
    return classes, units, parts, macros, cone_units, counts


def topological(names, successors, predecessors):
    waiting = {name: len(predecessors[name]) for name in names}
    ready = sorted(name for name, count in waiting.items() if count == 0)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for successor in successors[name]:
            waiting[successor] -= 1
            if waiting[successor] == 0:
                ready.append(successor)
    if len(order) != len(names):
        looped = sorted(name for name, count in waiting.items() if count > 0)
        raise Failure(f"combinational loop through {len(looped)} cells, for example {looped[0]}")
    return order


def table(headings, rows, alignments, total=True):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if align == "r" else str(value).ljust(width)
                 for value, width, align in zip(row, widths, alignments)]
        return "  ".join(cells).rstrip()

    body = [line(row) for row in rows]
    if total:
        body[-1:] = [rule, body[-1]]
    return "\n".join([rule, line(headings), rule] + body + [rule])


def report(design, masters, classes, units, parts, macros, cone_units, counts, label, expected, lanes):
    rows = defaultdict(lambda: [0, 0.0, 0])
    flop_area = 0.0
    part_rows = defaultdict(lambda: [0, 0.0, 0])
    instances = defaultdict(set)
    repair_units = defaultdict(Counter)
    physical = defaultdict(lambda: [0, 0.0])
    for name, master_name in design.instances.items():
        master = masters[master_name]
        if name in macros:
            continue
        if classes.get(name) == "physical":
            kind = re.match(r"[A-Z]+", master_name).group(0)
            physical[kind][0] += 1
            physical[kind][1] += master.area
            continue
        group = units.get(name) or classes[name]
        rows[group][0] += 1
        rows[group][1] += master.area
        if FLOP.match(master_name):
            rows[group][2] += 1
            flop_area += master.area
        if name in parts:
            part_rows[parts[name]][0] += 1
            part_rows[parts[name]][1] += master.area
            if FLOP.match(master_name):
                part_rows[parts[name]][2] += 1
                instances[parts[name]].add(name.split(".")[0])
        if name in classes and name in cone_units and classes[name] not in (CLOCK_TREE, SPARES):
            repair_units[classes[name]][cone_units[name] or "none"] += 1

    cells = sum(row[0] for row in rows.values())
    area = sum(row[1] for row in rows.values())
    counted = len(design.instances) - len(macros) - sum(count for count, _ in physical.values())
    if cells != counted:
        raise Failure(f"the table holds {cells} cells, the design {counted}")
    if expected is not None and cells != expected:
        raise Failure(f"{cells} cells counted, {expected} expected")
    if len(instances["lanes"]) != lanes:
        raise Failure(f"registers in {len(instances['lanes'])} lane instances, LANES is {lanes}")

    order = [unit for unit, _ in UNITS] + CLASS_ORDER
    lines = []
    body = []
    for group in order:
        if group in rows:
            count, group_area, flops = rows[group]
            body.append([group, f"{count:,}", f"{group_area:,.1f}", f"{flops:,}", f"{100 * count / cells:.1f}%"])
    body.append(["total", f"{cells:,}", f"{area:,.1f}", f"{sum(row[2] for row in rows.values()):,}", "100.0%"])
    lines.append(f"Cells by unit, {label}, LANES {lanes}")
    lines.append("")
    lines.append(table(["Unit", "Cells", "Area um2", "Flops", "Share of cells"], body, "lrrrr"))
    lines.append("")
    for part in PARTS.values():
        if part in part_rows:
            count, part_area, flops = part_rows[part]
            copies = len(instances[part]) or 1
            lines.append(f"Of the lanes and interpolators, {part}: {count:,} cells, {part_area:,.1f} um2, {flops:,} flops "
                         f"in {copies} instances, about {count / copies:,.0f} cells each")
    lines.append(f"Flops: {flop_area:,.1f} um2, {100 * flop_area / area:.1f}% of the cell area")
    lines.append(f"Synthesis cells by their fan-out cone whose fan-in cone leads in another unit: {counts['crossing']:,}")
    lines.append(f"Synthesis cells by their fan-in cone, with no register in the fan-out cone: {counts['fan-in']:,}")
    lines.append(f"Synthesis cells with two units level at the top of a cone, given to the first by name: {counts['tied']:,}")

    macro_rows = []
    for name in sorted(macros, key=lambda name: (macros[name], name)):
        master = masters[design.instances[name]]
        macro_rows.append([name, master.name, macros[name], f"{master.area:,.1f}"])
    macro_rows.append(["total", "", "", f"{sum(masters[design.instances[name]].area for name in macros):,.1f}"])
    lines.append("")
    lines.append(table(["SRAM macro", "Master", "Unit", "Area um2"], macro_rows, "lllr"))

    if physical:
        lines.append("")
        lines.append("Not counted as cells: " + ", ".join(
            f"{kind.lower()} {count:,} ({kind_area:,.1f} um2)" for kind, (count, kind_area) in sorted(physical.items())))

    if repair_units:
        lines.append("")
        lines.append("Cells of the flow's classes by the unit of their cone, three largest")
        lines.append("")
        repair_rows = []
        for group in CLASS_ORDER:
            if group in repair_units:
                top = repair_units[group].most_common(3)
                repair_rows.append([group] + [f"{unit} {count:,}" for unit, count in top] + [""] * (3 - len(top)))
        lines.append(table(["Class", "First", "Second", "Third"], repair_rows, "llll", total=False))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist (.v) or layout DEF (.def)")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--label", help="name of the design in the heading")
    parser.add_argument("--expect-cells", type=int, help="cell count that the flow reported, macros, taps and fill aside")
    parser.add_argument("--lanes", type=int, required=True, help="lane count of the build")
    arguments = parser.parse_args()
    try:
        masters = read_lefs(arguments.lef)
        if arguments.design.endswith(".def"):
            design = read_def(arguments.design)
        else:
            design = read_verilog(arguments.design)
        text = report(design, masters, *classify(design, masters),
                      arguments.label or arguments.design, arguments.expect_cells, arguments.lanes)
    except Failure as failure:
        sys.exit(f"unit_area FAIL: {arguments.design}: {failure}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
