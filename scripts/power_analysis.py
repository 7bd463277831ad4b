#!/usr/bin/env python3
"""Power by unit, register bank and clock-tree level of a sign-off run, with the saving of a clock gate per bank"""
import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_groups  # noqa: E402
import unit_area  # noqa: E402


class Failure(Exception):
    pass


FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}

# Units of the tables, by the first level of an instance name
UNITS = [
    ("ingress", ["u_ingress"]),
    ("capture", ["u_capture"]),
    ("scheduler", ["u_scheduler"]),
    ("sample reader", ["u_sample_reader"]),
    ("interpolators", ["g_interpolator"]),
    ("lanes", ["g_lane"]),
    ("derotator", ["u_derotator"]),
    ("replica", ["u_replica"]),
    ("discriminator", ["u_discriminator"]),
    ("loop filter", ["u_loop_filter"]),
    ("state port", ["u_state_port"]),
    ("egress", ["u_egress"]),
]
UNIT_OF_LEVEL = {level: unit for unit, levels in UNITS for level in levels}
OTHER = "other"


def unit_of(name):
    return UNIT_OF_LEVEL.get(unit_area.level_of(name), OTHER)


# Register banks of the word-level RTL

class Bank:
    def __init__(self, clock, enable, enable_high, reset, reset_high):
        self.clock = clock
        self.enable = enable
        self.enable_high = enable_high
        self.reset = reset
        self.reset_high = reset_high
        self.bits = []
        self.registers = Counter()
        self.sources = set()
        self.kinds = Counter()
        self.name = ""
        self.domain = ""
        self.enable_name = ""
        self.bit_units = []


class Part:
    """Bits of a bank whose word changes are counted together"""
    def __init__(self, bank, unit, bits):
        self.bank = bank
        self.unit = unit
        self.bits = bits
        self.edges = 0
        self.changes = 0


def parts_of(banks):
    """A bank with an enable as a whole; one without, split by unit, since each unit would need its own enable"""
    parts = []
    for bank in banks:
        if bank.enable is not None:
            parts.append(Part(bank, None, bank.bits))
            continue
        by_unit = {}
        for bit, unit in zip(bank.bits, bank.bit_units):
            by_unit.setdefault(unit, []).append(bit)
        parts += [Part(bank, unit, bits) for unit, bits in by_unit.items()]
    return parts


def public_names(module):
    names = defaultdict(list)
    for net_name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((net_name, position))
    return names


def read_banks(path):
    """Banks of one clock and one load condition, in the order of their first register"""
    try:
        design = json.loads(Path(path).read_text())
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is no JSON: {error}")
    module = design.get("modules", {}).get("tfe")
    if module is None:
        raise Failure(f"{path} holds no module tfe")
    names = public_names(module)

    def readable(bit, top=False):
        # A register by its own name before the ports it reaches, a clock by its top-level name
        found = sorted(names.get(bit, []), key=lambda entry: (
            not top and unit_area.level_of(entry[0]) not in UNIT_OF_LEVEL, entry[0].count("."),
            len(entry[0]), entry[0]))
        return found[0][0] if found else None

    banks = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in FLOP_TYPES and "dff" in kind:
            raise Failure(f"{path}: register {cell_name} of type {kind} is not read")
        if kind not in FLOP_TYPES:
            continue
        connections = cell["connections"]
        parameters = {key: int(value, 2) for key, value in cell["parameters"].items()
                      if re.fullmatch(r"[01]+", str(value))}
        if parameters.get("CLK_POLARITY") != 1:
            raise Failure(f"{path}: register {cell_name} is clocked on the falling edge")
        enable = reset = None
        enable_high = reset_high = True
        if kind in ("$dffe", "$sdffe", "$sdffce"):
            enable = connections["EN"][0]
            enable_high = parameters["EN_POLARITY"] == 1
        # A reset that overrides the enable also loads the register
        if kind == "$sdffe":
            reset = connections["SRST"][0]
            reset_high = parameters["SRST_POLARITY"] == 1
        if isinstance(enable, str) or isinstance(reset, str):
            raise Failure(f"{path}: register {cell_name} has a constant enable or reset")
        key = (connections["CLK"][0], enable, enable_high, reset, reset_high)
        bank = banks.setdefault(key, Bank(*key))
        bank.kinds[kind] += 1
        source = cell.get("attributes", {}).get("src", "")
        if source:
            bank.sources.add(source.split("|")[0].rsplit(".", 1)[0])
        for bit in connections["Q"]:
            if isinstance(bit, int):
                bank.bits.append(bit)
                bank.registers[readable(bit) or cell_name] += 1
                # The cell carries the name of the register that drives it, the net may carry a port's
                register = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else readable(bit) or cell_name
                bank.bit_units.append(unit_of(register))

    if not banks:
        raise Failure(f"{path}: no registers")
    for bank in banks.values():
        bank.domain = readable(bank.clock, top=True) or f"net {bank.clock}"
        top, count = bank.registers.most_common(1)[0]
        bank.name = top if len(bank.registers) == 1 else f"{top} +{len(bank.registers) - 1}"
        if bank.enable is None:
            bank.enable_name = "none"
        else:
            name = readable(bank.enable)
            if name is None:
                name = "derived at " + ", ".join(sorted(bank.sources)[:2])
            bank.enable_name = ("" if bank.enable_high else "~") + name
            if bank.reset is not None:
                reset_name = readable(bank.reset) or f"net {bank.reset}"
                bank.enable_name += " | " + ("" if bank.reset_high else "~") + reset_name
    # Order by nets, so that the counts of the simulation find their bank whatever the names
    ordered = sorted(banks.values(), key=lambda bank: (
        bank.clock, bank.enable is None, bank.enable or 0, bank.enable_high, bank.reset or 0, bank.reset_high))
    return design, module, ordered, names


# Probes for the duty of each enable

def write_probes(banks_path, probed_path, counter_path):
    design, module, banks, _ = read_banks(banks_path)
    domains = sorted({bank.clock for bank in banks if bank.enable is not None})
    clocks = sorted({bank.clock for bank in banks})
    # A gated clock whose enable is unknown in the four-state run pulses to
    # X, which is a posedge. Such edges are counted apart and load nothing,
    # because the sign-off's two-state activity run has none of them.
    lines = ["module power_probe_counter ("]
    ports = []
    for index, clock in enumerate(domains):
        members = [bank for bank in banks if bank.clock == clock and bank.enable is not None]
        module["netnames"][f"power_probe_clock_{index}"] = {"hide_name": 0, "bits": [clock], "attributes": {}}
        module["netnames"][f"power_probe_enable_{index}"] = {
            "hide_name": 0, "bits": [bank.enable for bank in members], "attributes": {}}
        module["netnames"][f"power_probe_reset_{index}"] = {
            "hide_name": 0, "bits": [bank.reset if bank.reset is not None else "0" for bank in members],
            "attributes": {}}
        ports += [f"  input logic clock_{index}", f"  input logic [{len(members) - 1}:0] enable_{index}",
                  f"  input logic [{len(members) - 1}:0] reset_{index}"]
    parts = parts_of(banks)
    for index, clock in enumerate(clocks):
        bits = [bit for part in parts if part.bank.clock == clock for bit in part.bits]
        module["netnames"][f"power_probe_word_clock_{index}"] = {"hide_name": 0, "bits": [clock], "attributes": {}}
        module["netnames"][f"power_probe_word_{index}"] = {"hide_name": 0, "bits": bits, "attributes": {}}
        ports += [f"  input logic word_clock_{index}", f"  input logic [{len(bits) - 1}:0] word_{index}"]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    body = []
    final = ["  final begin", "    string path;", "    int file;",
             '    if (!$value$plusargs("power_probe_counts=%s", path)) $fatal(1, "no +power_probe_counts");',
             '    file = $fopen(path, "w");', '    if (file == 0) $fatal(1, "cannot write %s", path);']
    for index, clock in enumerate(domains):
        members = [bank for bank in banks if bank.clock == clock and bank.enable is not None]
        count = len(members)
        enable_high = "".join("1" if bank.enable_high else "0" for bank in reversed(members))
        reset_high = "".join("1" if bank.reset_high else "0" for bank in reversed(members))
        uses_reset = "".join("1" if bank.reset is not None else "0" for bank in reversed(members))
        body += [f"  localparam logic [{count - 1}:0] ENABLE_HIGH_{index} = {count}'b{enable_high};",
                 f"  localparam logic [{count - 1}:0] RESET_HIGH_{index} = {count}'b{reset_high};",
                 f"  localparam logic [{count - 1}:0] RESET_USED_{index} = {count}'b{uses_reset};",
                 f"  localparam int ENABLE_NET_{index} [{count}] = '{{{', '.join(str(bank.enable) for bank in members)}}};",
                 f"  longint unsigned cycles_{index} = 0;",
                 f"  longint unsigned unknown_{index} = 0;",
                 f"  longint unsigned loads_{index} [{count}];",
                 f"  initial for (int i = 0; i < {count}; i++) loads_{index}[i] = 0;",
                 f"  always @(posedge clock_{index}) begin",
                 f"    if (clock_{index} !== 1'b1) begin",
                 f"      unknown_{index} <= unknown_{index} + 1;",
                 f"    end else begin",
                 f"      cycles_{index} <= cycles_{index} + 1;",
                 f"      for (int i = 0; i < {count}; i++)",
                 f"        if (enable_{index}[i] == ENABLE_HIGH_{index}[i] || "
                 f"(RESET_USED_{index}[i] && reset_{index}[i] == RESET_HIGH_{index}[i]))",
                 f"          loads_{index}[i] <= loads_{index}[i] + 1;",
                 "    end",
                 "  end", ""]
        final += [f"    for (int i = 0; i < {count}; i++)",
                  f'      $fdisplay(file, "{index} %0d %0d %0d %0d", i, ENABLE_NET_{index}[i], cycles_{index}, loads_{index}[i]);']
    final += [f'    $fdisplay(file, "{index} unknown %0d", unknown_{index});' for index in range(len(domains))]

    # Edges after which a bank holds another word. At an edge the word still
    # shows what the previous edge loaded, so it is compared with the word
    # sampled at that edge.
    position = {id(part): number for number, part in enumerate(parts)}
    for index, clock in enumerate(clocks):
        members = [part for part in parts if part.bank.clock == clock]
        width = sum(len(part.bits) for part in members)
        body += [f"  logic [{width - 1}:0] last_word_{index};",
                 f"  longint unsigned word_edges_{index} = 0;",
                 f"  longint unsigned changes_{index} [{len(members)}];",
                 f"  initial for (int i = 0; i < {len(members)}; i++) changes_{index}[i] = 0;",
                 f"  always @(posedge word_clock_{index}) begin",
                 f"    if (word_clock_{index} === 1'b1) begin",
                 f"      word_edges_{index} <= word_edges_{index} + 1;",
                 f"      last_word_{index} <= word_{index};"]
        offset = 0
        for member, part in enumerate(members):
            top = offset + len(part.bits) - 1
            body.append(f"      if (word_edges_{index} != 0 && word_{index}[{top}:{offset}] !== last_word_{index}[{top}:{offset}]) "
                        f"changes_{index}[{member}] <= changes_{index}[{member}] + 1;")
            final.append(f'    $fdisplay(file, "change {position[id(part)]} %0d %0d", word_edges_{index}, changes_{index}[{member}]);')
            offset = top + 1
        body += ["    end", "  end", ""]
    final += ["    $fclose(file);", "  end"]
    lines += body + final + ["", "endmodule", "", "bind tfe power_probe_counter u_power_probe ("]
    lines.append(",\n".join([f"  .{kind}_{index}(power_probe_{kind}_{index})"
                              for index in range(len(domains)) for kind in ("clock", "enable", "reset")]
                             + [f"  .{kind}_{index}(power_probe_{kind}_{index})"
                                for index in range(len(clocks)) for kind in ("word_clock", "word")]))
    lines.append(");")
    Path(probed_path).write_text(json.dumps(design))
    Path(counter_path).write_text("\n".join(lines) + "\n")
    print(f"power_analysis probes: {len(banks)} banks, "
          f"{sum(bank.enable is not None for bank in banks)} with an enable, in {len(domains)} clock domains; "
          f"word changes of {len(parts)} parts in {len(clocks)} clock domains")


def read_counts(path, banks):
    """Cycles of each domain's clock and cycles with the load condition true, per bank with an enable, and
    the edges after which each bank holds another word"""
    domains = sorted({bank.clock for bank in banks if bank.enable is not None})
    expected = {}
    for index, clock in enumerate(domains):
        members = [bank for bank in banks if bank.clock == clock and bank.enable is not None]
        for position, bank in enumerate(members):
            expected[(index, position)] = bank
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    parts = parts_of(banks)
    seen = set()
    unknown = {}
    changed = set()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) == 3 and fields[1] == "unknown" and fields[0].isdigit() and fields[2].isdigit():
            if int(fields[0]) >= len(domains):
                raise Failure(f"{path}:{number}: no clock domain {fields[0]}")
            unknown[domains[int(fields[0])]] = int(fields[2])
            continue
        if len(fields) == 4 and fields[0] == "change" and all(field.isdigit() for field in fields[1:]):
            position, edges, changes = map(int, fields[1:])
            if position >= len(parts) or changes > edges:
                raise Failure(f"{path}:{number}: no part {position} or {changes} changes in {edges} edges")
            parts[position].edges = edges
            parts[position].changes = changes
            changed.add(position)
            continue
        if len(fields) != 5 or not all(field.isdigit() for field in fields):
            raise Failure(f"{path}:{number}: unparsed line {line!r}")
        domain, position, enable, cycles, loads = map(int, fields)
        bank = expected.get((domain, position))
        if bank is None or bank.enable != enable:
            raise Failure(f"{path}:{number}: no bank {domain} {position} with enable net {enable}")
        if cycles == 0 or loads > cycles:
            raise Failure(f"{path}:{number}: {loads} loads in {cycles} cycles")
        bank.cycles = cycles
        bank.loads = loads
        bank.duty = loads / cycles
        seen.add((domain, position))
    missing = set(expected) - seen
    if missing:
        raise Failure(f"{path}: no count for {len(missing)} banks, e.g. {expected[min(missing)].name}")
    if len(unknown) != len(domains):
        raise Failure(f"{path}: no count of unknown clock edges for {len(domains) - len(unknown)} clock domains")
    if len(changed) != len(parts):
        raise Failure(f"{path}: no count of word changes for {len(parts) - len(changed)} parts of banks")
    return unknown, parts


# Netlist flops to RTL register bits

FLOP_NAME = re.compile(r"^(.*?)(?:\[(\d+)\])?(?:\[(\d+)\])?\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def match_flops(flops, module, banks, names):
    """Bank of every flop of the netlist, by the RTL register and bit in its name"""
    bank_of_bit = {bit: bank for bank in banks for bit in bank.bits}
    by_name = {}
    for net_name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        by_name[net_name] = net
    # Element width of unpacked arrays, from the highest bit index in the netlist
    widths = defaultdict(int)
    for flop in flops:
        match = FLOP_NAME.match(flop)
        if match and match.group(3) is not None:
            widths[match.group(1)] = max(widths[match.group(1)], int(match.group(3)) + 1)

    def bit_of(net, position):
        offset = net.get("offset", 0)
        index = (len(net["bits"]) - 1 - (position - offset)) if net.get("upto") else position - offset
        return net["bits"][index] if 0 <= index < len(net["bits"]) else None

    found = {}
    bits = {}
    constant = []
    for flop in flops:
        match = FLOP_NAME.match(flop)
        if not match:
            raise Failure(f"flop {flop}: the name carries no register")
        register, first, second = match.groups()
        bit = None
        if first is None:
            net = by_name.get(register)
            bit = bit_of(net, 0) if net and len(net["bits"]) == 1 else None
        elif second is None:
            net = by_name.get(register)
            bit = bit_of(net, int(first)) if net else None
        else:
            net = by_name.get(f"{register}[{first}]")
            if net is not None and len(net["bits"]) == widths[register]:
                bit = bit_of(net, int(second))
            else:
                # Unpacked arrays are one net with element 0 in the low bits
                net = by_name.get(f"{register}[0]")
                if net is not None and len(net["bits"]) % widths[register] == 0:
                    bit = bit_of(net, int(first) * widths[register] + int(second))
        if net is None:
            raise Failure(f"flop {flop}: no register {register} in the RTL")
        if isinstance(bit, str):
            constant.append(flop)
            continue
        bank = bank_of_bit.get(bit)
        if bank is None:
            raise Failure(f"flop {flop}: bit {bit} of {register} is no register output in the RTL")
        found[flop] = bank
        bits[flop] = bit
    return found, constant, bits


# Sign-off run

def read_instances(path):
    power = {}
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle, delimiter="\t")
            header = next(rows, None)
            if header != columns:
                raise Failure(f"{path}: header is {header}, expected {columns}")
            for number, row in enumerate(rows, 2):
                if len(row) != len(columns):
                    raise Failure(f"{path}:{number}: {len(row)} fields")
                try:
                    values = [float(value) * 1e3 for value in row[2:]]
                except ValueError:
                    raise Failure(f"{path}:{number}: no figures in {row}")
                if any(math.isnan(value) or value < 0 for value in values):
                    raise Failure(f"{path}:{number}: figure out of range in {row}")
                power[row[0]] = (row[1], *values)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not power:
        raise Failure(f"{path}: no instances")
    return power


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith("set "):
                    continue
                match = ACTIVITY.match(line.rstrip("\n"))
                if not match:
                    raise Failure(f"{path}:{number}: unparsed line {line.strip()[:80]}")
                name = match.group(1).replace("\\", "")
                try:
                    rates[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed figures {line.strip()[:80]}")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not rates:
        raise Failure(f"{path}: no activity")
    return rates


def rate(rates, pin):
    if pin not in rates:
        raise Failure(f"no activity for pin {pin}")
    return rates[pin][0]



# Power of the run by unit, bank and clock-tree level

TOLERANCE = 0.01
# Rates in the activity file carry six digits
DUTY_SLACK = 1e-4
FLOP_MASTER = re.compile(r"^(SDF|DFF)")
GATE_MASTER = re.compile(r"^ICG")


def clock_energy(power, rates, flops):
    """Energy per clock-pin toggle of each flop master, from flops whose D, SI and output never toggle"""
    quiet = defaultdict(list)
    bound = defaultdict(list)
    for flop in flops:
        master, internal = power[flop][0], power[flop][1]
        clock = rate(rates, f"{flop}.CLK")
        if clock == 0:
            continue
        bound[master].append(internal / clock)
        if all(rates.get(f"{flop}.{pin}", (1, 0))[0] == 0 for pin in ("D", "SI", "QN")):
            quiet[master].append(internal / clock)
    energy = {}
    estimated = []
    for master in bound:
        if quiet[master]:
            values = sorted(quiet[master])
            energy[master] = values[len(values) // 2]
        else:
            # No quiet flop of this master: its least internal power per clock toggle bounds the clock part
            energy[master] = min(bound[master])
            estimated.append(master)
    return energy, estimated, {master: len(values) for master, values in quiet.items()}


def clock_tree(design, masters, classes, power):
    """Clock-tree cells by depth from clk_core, and the sinks of each cell's output"""
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for net, terminals in design.connections.items():
        for instance, pin in terminals:
            if masters[design.instances[instance]].directions.get(pin) == "OUTPUT":
                outputs[instance].append(net)
            else:
                loads[net].append((instance, pin))
    root = design.port_nets.get("clk_core")
    if root is None:
        raise Failure("the layout has no net on clk_core")
    tree = {name for name, kind in classes.items() if kind == unit_area.CLOCK_TREE}
    tree |= {name for name, master in design.instances.items() if GATE_MASTER.match(master)}
    depth = {}
    sinks = {}
    frontier = [(root, 0)]
    while frontier:
        net, level = frontier.pop()
        for instance, pin in loads[net]:
            if instance in tree and instance not in depth:
                depth[instance] = level
                for out in outputs[instance]:
                    frontier.append((out, level + 1))
    for name in tree:
        if name not in depth:
            raise Failure(f"clock-tree cell {name} is not reached from clk_core")
        sinks[name] = [(load, pin) for out in outputs[name] for load, pin in loads[out]]
    return depth, sinks


def analyse(arguments):
    signoff = Path(arguments.signoff)
    report, figures, total_text = power_groups.figures_of(signoff / "report.json")
    layout = signoff / "layout" / "final.def"
    power = read_instances(signoff / "power" / "instances.tsv")
    rates = read_activity(signoff / "activity" / "activity.tcl")
    masters = unit_area.read_lefs(arguments.lef)
    design = unit_area.read_def(str(layout))
    _, module, banks, names = read_banks(arguments.banks)
    unknown_edges, parts = read_counts(arguments.counts, banks)

    # Units of this report split lanes from interpolators, so the cone
    # attribution of the area table runs on this report's own unit list.
    unit_area.UNIT_OF_LEVEL = dict(UNIT_OF_LEVEL, u_stream_clock_gate=OTHER, u_post_clock_gate=OTHER,
                                   u_select_clock_gate=OTHER,
                                   rst=OTHER, rst_port_n=OTHER)
    unit_area.PARTS = {}
    unit_area.UNIT_OF_PART = {}
    classes, units, _, macros, cone_units, cone_counts = unit_area.classify(design, masters)

    missing = sorted(set(design.instances) - set(power))
    extra = sorted(set(power) - set(design.instances))
    if missing or extra:
        raise Failure(f"the layout and the power list differ: {len(missing)} instances without power "
                      f"(e.g. {missing[:1]}), {len(extra)} with power outside the layout (e.g. {extra[:1]})")

    # Groups of the sign-off's power check, rebuilt from the instances
    flops = sorted(name for name, master in design.instances.items() if FLOP_MASTER.match(master))
    gates = sorted(name for name, master in design.instances.items() if GATE_MASTER.match(master))
    depth, sinks = clock_tree(design, masters, classes, power)
    tree_cells = sorted(depth)
    sram_liberty = sum(power[name][4] for name in macros)
    groups = {"clock_power_mw": sum(power[name][4] for name in tree_cells),
              "sequential_power_mw": sum(power[name][4] for name in flops),
              "macro_power_mw": figures["macro_power_mw"]}
    groups["combinational_power_mw"] = (sum(row[4] for row in power.values()) - sram_liberty
                                        - groups["clock_power_mw"] - groups["sequential_power_mw"])
    for key, value in groups.items():
        if abs(value - figures[key]) > TOLERANCE * max(1.0, figures[key]):
            raise Failure(f"{key}: the instances give {value:.3f} mW, the power check {figures[key]:.3f} mW")

    # Clock pin and data parts of each flop
    energy, estimated, quiet = clock_energy(power, rates, flops)
    clock_pin = {flop: min(power[flop][1], energy[power[flop][0]] * rate(rates, f"{flop}.CLK")) for flop in flops}

    # Leaves and their share per sink
    leaves = {name for name in tree_cells
              if any(FLOP_MASTER.match(design.instances[load]) for load, _ in sinks[name])}
    leaf_share = {}
    for leaf in leaves:
        share = power[leaf][4] / len(sinks[leaf])
        for load, _ in sinks[leaf]:
            leaf_share[load] = leaf_share.get(load, 0.0) + share
    for flop in flops:
        if flop not in leaf_share:
            raise Failure(f"flop {flop} hangs on no leaf of the clock tree")

    # Power by unit
    rows = defaultdict(lambda: defaultdict(float))
    for name, master in design.instances.items():
        total = power[name][4]
        if name in macros:
            continue
        if name in depth:
            if name in leaves:
                for load, _ in sinks[name]:
                    target = unit_of(load) if FLOP_MASTER.match(design.instances[load]) else "clock tree"
                    rows[target]["clock"] += total / len(sinks[name])
            else:
                rows["clock tree"]["clock"] += total
        elif name in flops:
            rows[unit_of(name)]["registers"] += total
            rows[unit_of(name)]["clock pins"] += clock_pin[name]
        else:
            unit = cone_units.get(name) or OTHER
            rows[unit if unit in UNIT_OF_LEVEL.values() else OTHER]["logic"] += total
    rows["SRAMs"]["SRAMs"] = figures["macro_power_mw"]
    accounted = sum(value for row in rows.values() for key, value in row.items() if key != "clock pins")
    if abs(accounted - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        raise Failure(f"the units add up to {accounted:.3f} mW, the power check gives {figures['power_mw']:.3f} mW")
    if arguments.units_only:
        return {"report": report, "figures": figures, "total": total_text, "rows": rows}

    # Flops of each bank
    # Spare flops for metal-only changes belong to no register of the RTL
    spares = [flop for flop in flops if unit_area.SPARE.match(flop)]
    found, constant, bit_of_flop = match_flops([flop for flop in flops if flop not in spares], module, banks, names)
    members = defaultdict(list)
    for flop, bank in found.items():
        members[id(bank)].append(flop)

    # Banks and their enables by the names in the layout's unit
    for bank in banks:
        if not members.get(id(bank)):
            continue
        registers = Counter(FLOP_NAME.match(flop).group(1) for flop in members[id(bank)])
        top, _ = registers.most_common(1)[0]
        bank.name = top if len(registers) == 1 else f"{top} +{len(registers) - 1}"
        level = unit_area.level_of(top)

        def local(bit, high):
            found = sorted((name for name, _ in names.get(bit, [])),
                           key=lambda name: (unit_area.level_of(name) != level, name.count("."), len(name), name))
            return ("" if high else "~") + found[0] if found else None

        if bank.enable is not None and local(bank.enable, bank.enable_high):
            bank.enable_name = local(bank.enable, bank.enable_high) + bank.enable_name[len(bank.enable_name.split(" | ")[0]):]
        if bank.reset is not None:
            head = bank.enable_name.split(" | ")[0]
            bank.enable_name = f"{head} | {local(bank.reset, bank.reset_high) or bank.enable_name.split(' | ')[1]}"
    domain_cycles = {}
    domain_unknown = {}
    for bank in banks:
        if bank.enable is not None:
            domain_cycles[bank.domain] = bank.cycles
            domain_unknown[bank.domain] = unknown_edges[bank.clock]
    core_cycles = domain_cycles.get("clk_core")
    if core_cycles is None:
        raise Failure("no bank on clk_core counted")

    # Cost of a gate: the stream gate's cell at its clock rate, and one more
    # branch of the upper tree, at the mean power per leaf of that domain.
    reference = power.get(arguments.gate)
    if reference is None:
        raise Failure(f"no clock gate {arguments.gate} in the power list")
    gate_clock = rate(rates, f"{arguments.gate}.CLK")
    upper = [name for name in tree_cells if name not in leaves and not GATE_MASTER.match(design.instances[name])]
    upper_per_leaf = sum(power[name][4] for name in upper) / len(leaves)
    core_rate = rate(rates, "clk_core")
    if not core_rate:
        raise Failure("clk_core does not toggle in the sign-off activity")
    results = []
    lowest_margin = 1.0
    for bank in banks:
        flops_of_bank = members.get(id(bank), [])
        if not flops_of_bank:
            continue
        domain_rate = rate(rates, f"{flops_of_bank[0]}.CLK")
        scale = domain_rate / gate_clock
        clocked = sum(clock_pin[flop] + leaf_share[flop] for flop in flops_of_bank)
        duty = bank.duty if bank.enable is not None else 1.0

        # A flop changes only in a cycle that loads it, so no output may toggle more often than the duty.
        # Both sides count per clk_core cycle: the duty comes from the four-state run and the toggles from
        # the sign-off's run, and a bank behind a sparse gate has few edges (19 at u_discriminator.best_clk),
        # where one load more or less in either run moves a rate per gated edge by a twentieth.
        changes = max(rate(rates, f"{flop}.QN") for flop in flops_of_bank) / (core_rate / 2)
        share = domain_rate / core_rate
        if changes > duty * share + DUTY_SLACK:
            raise Failure(f"bank {bank.name}: a flop toggles in {changes:.6f} of the clk_core cycles, "
                          f"the enable is high in {duty * share:.6f} ({duty:.4f} of its {share:.6f} edges per cycle)")
        lowest_margin = min(lowest_margin, duty * share - changes)
        cost = (reference[1] * scale + reference[2] + reference[3] + upper_per_leaf * scale
                if bank.enable is not None else 0.0)
        saving = clocked * (1 - duty) - cost if bank.enable is not None else 0.0
        results.append({"bank": bank, "flops": flops_of_bank, "unit": unit_of(flops_of_bank[0]),
                        "power": sum(power[flop][4] for flop in flops_of_bank),
                        "clock pins": sum(clock_pin[flop] for flop in flops_of_bank),
                        "leaves": sum(leaf_share[flop] for flop in flops_of_bank),
                        "duty": duty, "cost": cost, "saving": saving, "clock rate": domain_rate / core_rate})
    if sum(len(result["flops"]) for result in results) + len(constant) + len(spares) != len(flops):
        raise Failure("flops of the banks do not add up to the flops of the layout")

    # Clock power of each part and the most that an enable could save, one
    # that clocks the part only on the edges after which its word changes
    part_of_bit = {bit: part for part in parts for bit in part.bits}
    flops_of_part = defaultdict(list)
    for flop, bit in bit_of_flop.items():
        flops_of_part[id(part_of_bit[bit])].append(flop)
    part_results = []
    for part in parts:
        flops_of = flops_of_part.get(id(part), [])
        if not flops_of:
            continue
        registers = Counter(FLOP_NAME.match(flop).group(1) for flop in flops_of)
        top, _ = registers.most_common(1)[0]
        name = top if len(registers) == 1 else f"{top} +{len(registers) - 1}"
        domain_rate = rate(rates, f"{flops_of[0]}.CLK")
        scale = domain_rate / gate_clock
        clocked = sum(clock_pin[flop] + leaf_share[flop] for flop in flops_of)
        changes = max(rate(rates, f"{flop}.QN") for flop in flops_of) / (domain_rate / 2) if domain_rate else 0.0
        # A word whose loads stay unknown in the four-state run changes in none
        # of its edges there, so the flops' toggles in the sign-off's activity
        # bound it from below as well.
        word = max(part.changes / part.edges if part.edges else 0.0, changes)
        cost = reference[1] * scale + reference[2] + reference[3] + upper_per_leaf * scale
        part_results.append({"name": name, "part": part, "flops": flops_of, "unit": part.unit or unit_of(flops_of[0]),
                             "clocked": clocked, "word": word, "cost": cost,
                             "bound": clocked * (1 - word) - cost, "clock rate": domain_rate / core_rate})
    unmatched_bits = sum(len(bank.bits) for bank in banks if id(bank) not in members)
    levels = Counter()
    level_power = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in tree_cells:
        master = design.instances[name]
        if GATE_MASTER.match(master):
            label = "unit clock gates"
        elif name in leaves:
            label = "leaves"
        elif any(masters[design.instances[load]].block for load, _ in sinks[name]):
            label = "SRAM clock buffers"
        else:
            label = f"level {depth[name]}"
        levels[label] += 1
        entry = level_power[label]
        entry[0] += 1
        for position in range(4):
            entry[1 + position] += power[name][1 + position]
    return {"report": report, "figures": figures, "total": total_text, "rows": rows, "results": results,
            "constant": constant, "spares": spares, "energy": energy, "estimated": estimated, "quiet": quiet,
            "levels": level_power, "flops": flops, "banks": banks, "unmatched bits": unmatched_bits,
            "cone counts": cone_counts, "gate": reference, "gate clock": gate_clock,
            "upper per leaf": upper_per_leaf, "lowest margin": lowest_margin, "leaves": len(leaves), "domain cycles": domain_cycles,
            "domain unknown": domain_unknown, "parts": part_results,
            "clock pin total": sum(clock_pin.values()), "leaf total": sum(power[name][4] for name in leaves),
            "sinks per leaf": sum(len(sinks[name]) for name in leaves) / len(leaves)}


UNIT_ORDER = [unit for unit, _ in UNITS] + ["clock tree", "SRAMs", OTHER]


def render(result, arguments):
    figures = result["figures"]
    lines = [f"Power by unit, LANES {arguments.lanes}, sign-off run {result['report'].get('name')} "
             f"({arguments.signoff}), {result['total']}", ""]
    body = []
    sums = defaultdict(float)
    for unit in UNIT_ORDER:
        row = result["rows"].get(unit)
        if row is None:
            raise Failure(f"no power in unit {unit}")
        total = row["registers"] + row["logic"] + row["clock"] + row["SRAMs"]
        for key in ("registers", "clock pins", "logic", "clock", "SRAMs"):
            sums[key] += row[key]
        sums["total"] += total
        body.append([unit, f"{row['registers']:.3f}", f"{row['clock pins']:.3f}", f"{row['logic']:.3f}",
                     f"{row['clock']:.3f}", f"{row['SRAMs']:.3f}", f"{total:.3f}",
                     f"{100 * total / figures['power_mw']:.1f}"])
    body.append(["total", f"{sums['registers']:.3f}", f"{sums['clock pins']:.3f}", f"{sums['logic']:.3f}",
                 f"{sums['clock']:.3f}", f"{sums['SRAMs']:.3f}", f"{sums['total']:.3f}", "100.0"])
    lines.append(unit_area.table(["Unit (mW)", "Registers", "of which clock pins", "Logic", "Clock tree",
                                  "SRAMs", "Total", "Share %"], body, "lrrrrrrr"))
    lines.append("")
    if arguments.units_only:
        return "\n".join(lines) + "\n"

    # Clock tree
    body = []
    order = sorted((label for label in result["levels"] if label.startswith("level")),
                   key=lambda label: int(label.split()[1]))
    order += [label for label in ("unit clock gates", "SRAM clock buffers", "leaves") if label in result["levels"]]
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for label in order:
        entry = result["levels"][label]
        total = [a + b for a, b in zip(total, entry)]
        body.append([label, f"{entry[0]}", f"{entry[1]:.3f}", f"{entry[2]:.3f}", f"{entry[3]:.3f}", f"{entry[4]:.3f}"])
    body.append(["total", f"{total[0]}", f"{total[1]:.3f}", f"{total[2]:.3f}", f"{total[3]:.3f}", f"{total[4]:.3f}"])
    lines.append(f"Clock tree by level from clk_core (sign-off clock group {figures['clock_power_mw']:.3f} mW); "
                 f"{result['leaves']} leaves drive {result['sinks per leaf']:.1f} sinks each on average")
    lines.append("")
    lines.append(unit_area.table(["Level", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW"],
                                 body, "lrrrrr"))
    lines.append("")

    # Banks
    candidates = sorted((entry for entry in result["results"] if entry["bank"].enable is not None),
                        key=lambda entry: -entry["saving"])
    body = []
    for entry in candidates[:arguments.top]:
        bank = entry["bank"]
        body.append([bank.name, bank.domain, f"{len(entry['flops'])}", bank.enable_name[:48],
                     f"{entry['duty']:.4f}", f"{entry['power']:.4f}", f"{entry['clock pins'] + entry['leaves']:.4f}",
                     f"{entry['cost']:.4f}", f"{entry['saving']:.4f}"])
    positive = [entry for entry in candidates if entry["saving"] > 0]
    body.append([f"total of {len(positive)} banks with a saving", "", f"{sum(len(e['flops']) for e in positive)}", "",
                 "", f"{sum(e['power'] for e in positive):.4f}",
                 f"{sum(e['clock pins'] + e['leaves'] for e in positive):.4f}",
                 f"{sum(e['cost'] for e in positive):.4f}", f"{sum(e['saving'] for e in positive):.4f}"])
    lines.append(f"Register banks by the saving of a clock gate, first {arguments.top} of {len(candidates)} with an enable")
    lines.append("")
    lines.append(unit_area.table(["Bank", "Clock", "Flops", "Enable", "Duty", "Flops mW", "Clocked mW",
                                  "Gate mW", "Saving mW"], body, "llrlrrrrr"))
    lines.append("")

    # Clock power by bank
    own = figures["power_mw"] - figures["macro_power_mw"]
    ordered = sorted(result["parts"], key=lambda entry: -entry["clocked"])
    body = []
    for entry in ordered[:arguments.top_clocked]:
        bank = entry["part"].bank
        body.append([entry["name"], entry["unit"], bank.domain, f"{len(entry['flops'])}",
                     f"{entry['clock rate']:.4f}", f"{bank.duty:.4f}" if bank.enable is not None else "none",
                     f"{entry['word']:.4f}", f"{entry['clocked']:.4f}", f"{100 * entry['clocked'] / own:.1f}",
                     f"{max(entry['bound'], 0.0):.4f}"])
    clocked_total = sum(entry["clocked"] for entry in ordered)
    body.append([f"total of {len(ordered)}", "", "", f"{sum(len(entry['flops']) for entry in ordered)}", "", "", "",
                 f"{clocked_total:.4f}", f"{100 * clocked_total / own:.1f}",
                 f"{sum(max(entry['bound'], 0.0) for entry in ordered):.4f}"])
    lines.append(f"Register banks by clock power, first {arguments.top_clocked} of {len(ordered)}, a bank without an "
                 f"enable split by unit. Edges are the bank's clock edges per clk_core cycle, changes the share of "
                 f"them after which its word differs, own % is of the {own:.3f} mW outside the SRAMs, and the bound "
                 f"is clocked mW x (1 - changes) less one gate, the most that a gate or a tighter enable could save")
    lines.append("")
    lines.append(unit_area.table(["Bank", "Unit", "Clock", "Flops", "Edges", "Duty", "Changes", "Clocked mW",
                                  "Own %", "Bound mW"], body, "lllrrrrrrr"))
    lines.append("")
    plain = [entry for entry in result["results"] if entry["bank"].enable is None]
    lines.append(f"Banks with an enable: {len(candidates)} with {sum(len(e['flops']) for e in candidates)} flops, "
                 f"{sum(e['power'] for e in candidates):.3f} mW in their flops. Registers without one: "
                 f"{len(plain)} groups with {sum(len(e['flops']) for e in plain)} flops, "
                 f"{sum(e['power'] for e in plain):.3f} mW.")
    registers = sorted({FLOP_NAME.match(flop).group(1) for flop in result["constant"]})
    lines.append(f"Flops that hold a constant in the RTL but stay in the layout: {len(result['constant'])}"
                 + (f" ({', '.join(registers)})" if registers else ""))
    lines.append(f"Spare flops for metal-only changes, in no bank: {len(result['spares'])}")
    lines.append(f"RTL register bits with no flop in the layout (removed by synthesis): {result['unmatched bits']}")
    lines.append(f"Clock cycles of each domain in the simulation: "
                 + ", ".join(f"{domain} {cycles}" for domain, cycles in sorted(result["domain cycles"].items())))
    unknown = sorted((domain, count) for domain, count in result["domain unknown"].items() if count)
    lines.append("Edges to an unknown level, left out of the cycles and loads: "
                 + (", ".join(f"{domain} {count}" for domain, count in unknown) if unknown else "none"))
    gate = result["gate"]
    lines.append(f"Gate cost: {arguments.gate} ({gate[0]}) {gate[4] * 1e3:.3f} uW at {result['gate clock']:.4g} "
                 f"toggles/s on CLK, internal part scaled to the bank's clock, plus "
                 f"{result['upper per leaf'] * 1e3:.3f} uW per branch of the upper tree at clk_core")
    lines.append("Clock-pin energy per toggle by flop master (median of quiet flops; * = no quiet flop, least per toggle): "
                 + ", ".join(f"{master} {value * 1e12:.3f} fJ{'*' if master in result['estimated'] else ''}"
                             f" ({result['quiet'].get(master, 0)})" for master, value in sorted(result["energy"].items())))
    lines.append(f"Flop clock pins {result['clock pin total']:.3f} mW, leaves {result['leaf total']:.3f} mW; "
                 f"logic by cones: {result['cone counts']['crossing']} cells with the fan-in cone in another unit, "
                 f"{result['cone counts']['fan-in']} by the fan-in cone, {result['cone counts']['tied']} tied")
    lines.append(f"Every bank's duty covers the toggle rate of its flops in the sign-off activity "
                 f"(least margin {result['lowest margin']:+.6f} of the clk_core cycles, slack {DUTY_SLACK})")
    lines.append(f"power_analysis pass: {len(result['flops'])} flops in {len(result['results'])} banks, "
                 f"units add up to {figures['power_mw']:.3f} mW")
    return "\n".join(lines) + "\n"


def write_banks(result, path):
    with open(path, "w") as handle:
        handle.write("bank\tunit\tclock\tflops\tenable\tduty\tflops_mw\tclock_pins_mw\tleaves_mw\tgate_mw\tsaving_mw\n")
        for entry in sorted(result["results"], key=lambda entry: -entry["saving"]):
            bank = entry["bank"]
            handle.write(f"{bank.name}\t{entry['unit']}\t{bank.domain}\t{len(entry['flops'])}\t{bank.enable_name}\t"
                         f"{entry['duty']:.6f}\t{entry['power']:.6f}\t{entry['clock pins']:.6f}\t"
                         f"{entry['leaves']:.6f}\t{entry['cost']:.6f}\t{entry['saving']:.6f}\n")


def write_parts(result, path):
    with open(path, "w") as handle:
        handle.write("bank\tunit\tclock\tflops\tedges\tduty\tchanges\tclocked_mw\tgate_mw\tbound_mw\n")
        for entry in sorted(result["parts"], key=lambda entry: -entry["clocked"]):
            bank = entry["part"].bank
            duty = f"{bank.duty:.6f}" if bank.enable is not None else "none"
            handle.write(f"{entry['name']}\t{entry['unit']}\t{bank.domain}\t{len(entry['flops'])}\t"
                         f"{entry['clock rate']:.6f}\t{duty}\t{entry['word']:.6f}\t{entry['clocked']:.6f}\t"
                         f"{entry['cost']:.6f}\t{entry['bound']:.6f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    probes = commands.add_parser("probes", help="enable probes and their counter for the simulation")
    probes.add_argument("--banks", required=True, help="word-level registers (JSON)")
    probes.add_argument("--out", required=True, help="the same with the probe nets (JSON)")
    probes.add_argument("--counter", required=True, help="counter module bound into tfe (SystemVerilog)")
    report = commands.add_parser("report", help="power by unit, bank and clock-tree level")
    report.add_argument("--signoff", required=True, help="folder of the sign-off run")
    report.add_argument("--banks", required=True, help="word-level registers (JSON)")
    report.add_argument("--counts", required=True, help="enable counts of the simulation")
    report.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    report.add_argument("--lanes", type=int, required=True)
    report.add_argument("--gate", default="u_stream_clock_gate.u_icg", help="clock gate whose power a new one costs")
    report.add_argument("--top", type=int, default=40, help="banks in the table")
    report.add_argument("--top-clocked", type=int, default=25, help="banks in the table by clock power")
    report.add_argument("--out", required=True, help="folder of the report and the bank list")
    report.add_argument("--units-only", action="store_true", help="power by unit alone, without banks or tree levels")
    arguments = parser.parse_args()
    try:
        if arguments.command == "probes":
            write_probes(arguments.banks, arguments.out, arguments.counter)
        else:
            result = analyse(arguments)
            text = render(result, arguments)
            Path(arguments.out).mkdir(parents=True, exist_ok=True)
            if not arguments.units_only:
                write_banks(result, Path(arguments.out) / "banks.tsv")
                write_parts(result, Path(arguments.out) / "clocked.tsv")
            (Path(arguments.out) / "power.rst").write_text(text)
            print(text, end="")
    except (Failure, unit_area.Failure, power_groups.Failure) as failure:
        sys.exit(f"power_analysis FAIL: {failure}")


if __name__ == "__main__":
    main()
