#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
import textwrap
import tomllib
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
NAME = {"tile": "sfu_tile", "top": "sfu_top"}
TOLERANCE = 0.005

Flop = namedtuple("Flop", "edges changes clock internal inputs")
Sram = namedtuple("Sram", "edges clock enable")

CLASSES = [
    "clock tree buffers",
    "clock gates",
    "flop clock pins",
    "flop data",
    "combinational logic",
    "synthesis buffers and inverters",
    "setup repair (rebuffer, remap)",
    "slew and length repair (load_slew, max_length, wire)",
    "port buffers",
    "hold buffers",
    "SRAMs, Liberty",
    "SRAMs, macro_mw",
    "tiles, own runs",
]

NAMED_CLASSES = [
    (r"(clkbuf_|clk_trunk_|clk_root_|clk_branch_|clk_tap_|sram_clock_|gate_delay_)", "clock tree buffers"),
    (r"hold\d+$", "hold buffers"),
    (r"(rebuffer|remap)\d+$", "setup repair (rebuffer, remap)"),
    (r"(load_slew|max_length|wire)\d+$", "slew and length repair (load_slew, max_length, wire)"),
    (r"(input\d+|output\d+|scan_\w+_buffer)$", "port buffers"),
]
BUFFER = re.compile(r"(BUF|INV|HB)")


def lane_formatter(match):
    lane = int(match.group(1)) // 32
    return "shared formatter" if lane == 0 else f"formatter {lane}"


UNITS = {
    "tile": [
        (r"(t1_(data|coef|half|quad|lane|c0|c1|c2)\b|u_gate_t1(_quad|_lane)?\.)", "input register"),
        (r"(t2_(a_sum|a_carry|b_sum|b_carry|c_fraction|square_sum|square_carry|linear_sum|linear_carry)\b"
         r"|u_gate_t2(_poly|_lane)?\.)", "T2 products"),
        (r"u_poly\.", "evaluator"),
        (r"g_lane\[(\d+)\]\.", lambda match: f"lane {match.group(1)}"),
        (r"u_format_shared\.", "shared formatter"),
        (r"g_format\[(\d+)\]\.", lambda match: f"formatter {match.group(1)}"),
        (r"t\d+_", "control"),
    ],
    "top": [
        (r"u_issue\.", "issue"),
        (r"u_feeder_\d+\.", "feeders"),
        (r"u_collector\.", "collector"),
        (r"(u_reg_if\.|u_core_reset_sync\.|u_reg_reset_sync\.)", "register port"),
        (r"u_ram_\d+\.", "SRAMs"),
        (r"u_tile_\d+$", "tiles"),
    ],
}
PORT_UNITS = {
    "tile": [(r"out_data\[(\d+)\]", lane_formatter)],
    "top": [(r"res_", "collector"), (r"op_", "issue"), (r"reg_", "register port")],
}
UNIT_ORDER = {
    "tile": ["input register", "T2 products", "evaluator", "lane", "shared formatter", "formatter", "control",
             "scan outputs"],
    "top": ["issue", "feeders", "collector", "register port", "SRAMs", "tiles", "scan outputs"],
}


def fail(message):
    sys.exit(f"breakdown: {message}")


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as handle:
            return handle.read()
    return path.read_text(errors="replace")


# liberty

CELL_START = re.compile(r'\bcell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{')
PIN_START = re.compile(r'\b(pin|bus)\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{')
POWER_START = re.compile(r"\binternal_power\s*\(\s*\)\s*\{")
TABLE_START = re.compile(r"\b(rise|fall)_power\s*\(\s*(\w*)\s*\)\s*\{")
TEMPLATE = re.compile(r"\bpower_lut_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}")
BRACE = re.compile(r"[{}]")


def group_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    fail("unbalanced Liberty group")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text) if re.search(r"\d", value)]


def unit_scale(text, pattern, units, default):
    match = re.search(pattern, text)
    if not match:
        return default
    return float(match.group(1)) * units[match.group(2).lower()]


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.sequential = False
        self.gate = False
        self.macro = False
        self.memory = False
        self.clock_pin = None
        self.clock_power = []
        self.energy_scale = 1e-15
        self.time_scale = 1e-12


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        energy_scale = unit_scale(text, r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)",
                                  {"ff": 1e-15, "pf": 1e-12}, 1e-15)
        time_scale = unit_scale(text, r'time_unit\s*:\s*"([\d.]+)(\w+)"', {"ps": 1e-12, "ns": 1e-9}, 1e-12)
        templates = {name: numbers(re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1))
                     for name, body in TEMPLATE.findall(text) if "index_1" in body}
        for match in CELL_START.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end() - 1:group_end(text, match.end() - 1)]
            cell = Cell(name)
            cell.energy_scale, cell.time_scale = energy_scale, time_scale
            cell.gate = "clock_gating_integrated_cell" in body
            cell.sequential = not cell.gate and re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body) is not None
            cell.memory = re.search(r"\bmemory\s*\(", body) is not None
            cell.macro = cell.memory or re.search(r"\b(is_macro_cell|interface_timing)\s*:\s*true", body) is not None
            for pin in PIN_START.finditer(body):
                pin_body = body[pin.end() - 1:group_end(body, pin.end() - 1)]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if direction:
                    cell.directions.setdefault(pin.group(2), direction.group(1))
                if cell.clock_pin is None and re.search(r"\bclock\s*:\s*true", pin_body):
                    cell.clock_pin = pin.group(2)
                    cell.clock_power = clock_power(pin_body, templates)
            cells[name] = cell
    missing = sorted(wanted - set(cells))
    if missing:
        fail(f"no Liberty for {', '.join(missing[:5])}")
    return cells


def clock_power(pin_body, templates):
    groups = []
    for power in POWER_START.finditer(pin_body):
        body = pin_body[power.end() - 1:group_end(pin_body, power.end() - 1)]
        when = re.search(r'\bwhen\s*:\s*"([^"]*)"', body)
        tables = []
        for table in TABLE_START.finditer(body):
            table_body = body[table.end() - 1:group_end(body, table.end() - 1)]
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', table_body)
            values = re.search(r"values\s*\(([^)]*)\)", table_body)
            if not values:
                fail("Liberty power table without values")
            rows = re.findall(r'"([^"]*)"', values.group(1))
            if len(rows) > 1:
                fail("two-dimensional clock-pin power tables are not handled")
            points = numbers(rows[0] if rows else values.group(1))
            axis = numbers(index.group(1)) if index else templates.get(table.group(2), [])
            tables.append((axis, points))
        groups.append((when.group(1) if when else "", tables))
    return groups


def lookup(axis, points, x):
    if len(points) == 1 or not axis:
        return points[0]
    if len(axis) != len(points):
        fail("Liberty table index and values differ in length")
    for position in range(1, len(axis)):
        if x <= axis[position] or position == len(axis) - 1:
            low, high = axis[position - 1], axis[position]
            share = (x - low) / (high - low)
            return points[position - 1] + share * (points[position] - points[position - 1])


def probability(expression, duty):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # sums of products, inputs taken as independent
    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            other = both()
            value = value + other - value * other
        return value

    def both():
        value = single()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value *= single()
        return value

    def single():
        token = take()
        if token == "!":
            return 1.0 - single()
        if token == "(":
            value = either()
            if take() != ")":
                fail(f"unparsed when {expression}")
            return value
        if not re.match(r"[A-Za-z_]", token):
            fail(f"unparsed when {expression}")
        value = duty(token)
        if peek() == "'":
            take()
            value = 1.0 - value
        return value

    if not tokens:
        return 1.0
    value = either()
    if position != len(tokens):
        fail(f"unparsed when {expression}")
    return value


def clock_energy(cell, slew_s, duty):
    slew = slew_s / cell.time_scale
    energy = 0.0
    for when, tables in cell.clock_power:
        weight = probability(when, duty) if when else 1.0
        energy += weight * sum(lookup(axis, points, slew) for axis, points in tables)
    return energy * cell.energy_scale


# netlist

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},.:=]|\S")


class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.widths = {}
        self.aliases = {}


def expand(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def parse_bits(tokens, widths):
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise ValueError
        bits, part, depth = [], [], 0
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += parse_bits(part, widths)
                part = []
                continue
            depth += {"{": 1, "}": -1}.get(token, 0)
            part.append(token)
        return bits + parse_bits(part, widths)
    if "'" in tokens[0] and len(tokens) == 1:
        return [None]
    name = tokens[0].lstrip("\\")
    if len(tokens) == 1:
        return expand(name, widths.get(name))
    if tokens[1] == "[" and tokens[-1] == "]":
        if len(tokens) == 4:
            return [f"{name}[{int(tokens[2])}]"]
        if len(tokens) == 6 and tokens[3] == ":":
            return expand(name, (int(tokens[2]), int(tokens[4])))
    raise ValueError


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    netlist = Netlist()
    in_module = False
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            if in_module:
                break
            fail(f"{path}: endmodule before module")
        if tokens[0] == "module":
            in_module = True
            continue
        try:
            if tokens[0] in ("input", "output", "inout", "wire"):
                declare(netlist, tokens)
            elif tokens[0] == "assign":
                equal = tokens.index("=")
                targets = parse_bits(tokens[1:equal], netlist.widths)
                sources = parse_bits(tokens[equal + 1:], netlist.widths)
                if len(targets) != len(sources):
                    raise ValueError
                for target, source in zip(targets, sources):
                    netlist.aliases[target] = source
            else:
                instance(netlist, tokens)
        except (ValueError, IndexError):
            fail(f"{path}: unparsed statement {' '.join(tokens[:6])} ...")
    if not netlist.instances:
        fail(f"{path}: no instances")
    return netlist


def declare(netlist, tokens):
    position = 1
    span = None
    if tokens[position] == "[":
        span = (int(tokens[position + 1]), int(tokens[position + 3]))
        if tokens[position + 2] != ":" or tokens[position + 4] != "]":
            raise ValueError
        position += 5
    for name in tokens[position:]:
        if name == ",":
            continue
        if not re.match(r"\\?[A-Za-z_]", name):
            raise ValueError
        name = name.lstrip("\\")
        if span:
            netlist.widths[name] = span
        if tokens[0] != "wire":
            for bit in expand(name, span):
                netlist.ports[bit] = tokens[0]


def instance(netlist, tokens):
    cell, name = tokens[0], tokens[1].lstrip("\\")
    if tokens[2] != "(" or tokens[-1] != ")":
        raise ValueError
    pins = []
    position = 3
    while position < len(tokens) - 1:
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise ValueError
        pin = tokens[position + 1]
        depth, end = 0, position + 2
        while True:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            if depth == 0:
                break
            end += 1
        pins.append((pin, parse_bits(tokens[position + 3:end], netlist.widths)))
        position = end + 1
    netlist.instances[name] = (cell, pins)


# power run outputs

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("foreach "):
            break
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    else:
        fail(f"{path}: no closing foreach, the file may be cut short")
    return activity


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
    return power


def read_report(path, needed=("power_mw",)):
    if not Path(path).is_file():
        fail(f"missing input {path}")
    figures = json.loads(Path(path).read_text()).get("figures", {})
    for key in needed:
        if key not in figures:
            fail(f"{path}: no figure {key}")
    return figures


def read_libraries(path):
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", read_text(path))
    if not match:
        fail(f"{path}: no library list")
    return re.findall(r'"([^"]+)"', match.group(1))


def macro_power(level):
    path = ROOT / "signoff" / f"{NAME[level]}.limits.toml"
    if not path.is_file():
        fail(f"missing input {path}")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    return {cell: value * 1e-3 for cell, value in limits.get("power", {}).get("macro_mw", {}).items()}


# analysis

def match_rules(rules, name):
    for pattern, unit in rules:
        match = re.match(pattern, name)
        if match:
            return unit(match) if callable(unit) else unit
    return None


def group_of(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"_copy\d+$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"_\d+\.", "_*.", name)


class Run:
    def __init__(self, run_dir, level, signoff_dir, stream=None):
        self.level = level
        run_dir = Path(run_dir)
        self.figures = read_report(run_dir / "report.json", ("power_mw", "workload_ns"))

        # a run of part of the stream reports no clock figures, so they come from the whole stream's
        for key in ("period_ns", "clock_slew_ps"):
            if key not in self.figures:
                if stream is None or key not in stream:
                    fail(f"{run_dir}/report.json: no figure {key}")
                self.figures[key] = stream[key]
        self.power = read_instances(run_dir / "power" / "instances.tsv")
        self.activity = read_activity(run_dir / "activity" / "activity.tcl")
        self.netlist = read_netlist(run_dir / "layout" / "final.v")
        wanted = {cell for cell, _ in self.netlist.instances.values()}
        self.cells = read_liberty(read_libraries(run_dir / "power" / "power.tcl"), wanted)
        self.period = self.figures["period_ns"] * 1e-9
        self.slew = self.figures["clock_slew_ps"] * 1e-12
        self.blocks = {}
        for cell in self.cells.values():
            report = Path(signoff_dir) / cell.name / "report.json"
            if cell.macro and not cell.memory:
                self.blocks[cell.name] = read_report(report)["power_mw"] * 1e-3
        self.macro_w = macro_power(level) if any(cell.memory for cell in self.cells.values()) else {}
        self.check_names()
        self.classify()
        self.attribute()

    def check_names(self):
        missing = sorted(set(self.netlist.instances) - set(self.power))
        if missing:
            fail(f"instances.tsv lacks {len(missing)} instances of final.v ({missing[0]} ...)")

        # fillers, taps and decaps are in the power run but not in the netlist
        for name in set(self.power) - set(self.netlist.instances):
            if self.power[name][4] != 0.0:
                fail(f"{name} has power but is not in final.v")
            del self.power[name]

    def kind(self, name):
        cell = self.cells[self.netlist.instances[name][0]]
        if cell.macro:
            return "sram" if cell.memory else "block"
        if cell.gate:
            return "gate"
        if cell.sequential:
            return "flop"
        return "logic"

    def toggles(self, name, pin):
        return self.activity.get(f"{name}.{pin}", (0.0, 0.5))

    def classify(self):
        self.classes = dict.fromkeys(CLASSES, 0.0)
        self.flops = {}
        self.srams = {}
        self.own = {}
        for name, (cell_name, internal, _, _, total) in self.power.items():
            cell = self.cells[cell_name]
            kind = self.kind(name)
            if kind == "sram":
                self.classes["SRAMs, Liberty"] += total
                extra = self.macro_w.get(cell_name, 0.0)
                self.classes["SRAMs, macro_mw"] += extra
                rate = self.toggles(name, cell.clock_pin)[0]
                clock = clock_energy(cell, self.slew, lambda pin: 0.5) * rate / 2
                enable = self.activity.get(f"{name}.ce_in", (0.0, 1.0))[1]
                self.srams[name] = Sram(rate / 2, clock, enable)
                self.own[name] = total + extra
            elif kind == "block":
                self.classes["tiles, own runs"] += self.blocks[cell_name]
                self.own[name] = self.blocks[cell_name]
            elif kind == "gate":
                self.classes["clock gates"] += total
                self.own[name] = total
            elif kind == "flop":
                pins = dict(self.netlist.instances[name][1])
                rate = self.toggles(name, cell.clock_pin)[0]
                energy = clock_energy(cell, self.slew, lambda pin: self.toggles(name, pin)[1] if pin in pins else 0.5)
                clock = energy * rate / 2
                output = next((pin for pin in ("Q", "QN") if pin in pins and pins[pin] != [None]), None)
                changes = self.toggles(name, output)[0] if output else 0.0
                inputs = {pin: self.toggles(name, pin)[0] for pin in pins if pin not in (cell.clock_pin, output)}
                self.flops[name] = Flop(rate / 2, changes, clock, internal, inputs)
                self.classes["flop clock pins"] += clock
                self.classes["flop data"] += total - clock
                self.own[name] = total
            else:
                self.classes[self.logic_class(name, cell_name)] += total
        self.total = sum(self.classes.values())
        reported = self.figures["power_mw"] * 1e-3
        if abs(self.total - reported) > TOLERANCE * reported:
            fail(f"classes add to {self.total * 1e3:.3f} mW, the report gives {reported * 1e3:.3f} mW")

    def logic_class(self, name, cell_name):
        for pattern, group in NAMED_CLASSES:
            if re.match(pattern, name):
                return group
        if re.match(r"_\d+_$", name) and BUFFER.match(cell_name):
            return "synthesis buffers and inverters"
        return "combinational logic"

    def attribute(self):
        rules = UNITS[self.level]
        self.unit_of = {}
        for name in self.power:
            if self.kind(name) != "logic":
                self.unit_of[name] = match_rules(rules, name) or "other registers"

        # loads of each net
        loads = {}
        for name, (cell_name, pins) in self.netlist.instances.items():
            directions = self.cells[cell_name].directions
            for pin, bits in pins:
                if directions.get(pin, "input") != "output":
                    for bit in bits:
                        if bit is not None:
                            loads.setdefault(self.resolve(bit), []).append(name)

        # units of the output ports
        port_unit = {}
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                unit = match_rules(PORT_UNITS[self.level], port) or "scan outputs"
                port_unit.setdefault(self.resolve(port), []).append(unit)
        units = sorted(set(self.unit_of.values()) | {unit for names in port_unit.values() for unit in names})
        bit = {unit: 1 << position for position, unit in enumerate(units)}
        outputs = {}
        for name, (cell_name, pins) in self.netlist.instances.items():
            if self.kind(name) == "logic":
                directions = self.cells[cell_name].directions
                outputs[name] = [self.resolve(net) for pin, bits in pins if directions.get(pin) == "output"
                                 for net in bits if net is not None]
        reach = {}

        # iterative depth-first walk, since logic cones run deeper than the recursion limit
        for start in outputs:
            if start in reach:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    mask = 0
                    for net in outputs[name]:
                        for unit in port_unit.get(net, ()):
                            mask |= bit[unit]
                        for load in loads.get(net, ()):
                            if load in outputs:
                                mask |= reach.get(load, 0)
                            else:
                                mask |= bit[self.unit_of[load]]
                    reach[name] = mask
                    continue
                if name in reach:
                    continue
                reach[name] = 0
                stack.append((name, True))
                for net in outputs[name]:
                    for load in loads.get(net, ()):
                        if load in outputs and load not in reach:
                            stack.append((load, False))

        # shares of each unit
        self.units = {}
        self.unattributed = 0.0
        self.loose = []
        for name, total in self.own.items():
            self.add(self.unit_of[name], "own", total)
            if name in self.flops:
                self.add(self.unit_of[name], "flops", 1)
        for name, mask in reach.items():
            total = self.power[name][4]
            group = "clock" if self.logic_class(name, self.power[name][0]) == "clock tree buffers" else "logic"
            reached = [unit for unit in units if mask & bit[unit]]
            if not reached:
                self.unattributed += total
                self.loose.append(name)
                continue
            for unit in reached:
                self.add(unit, group, total / len(reached))

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases and seen < 100:
            net = self.netlist.aliases[net]
            seen += 1
        return net

    def add(self, unit, column, value):
        self.units.setdefault(unit, {"own": 0.0, "logic": 0.0, "clock": 0.0, "flops": 0})[column] += value

    def ordered_units(self):
        order = UNIT_ORDER[self.level]

        def key(unit):
            stem = re.sub(r" \d+$", "", unit)
            number = re.search(r"(\d+)$", unit)
            return (order.index(stem) if stem in order else len(order), int(number.group(1)) if number else 0, unit)
        return sorted(self.units, key=key)

    def cycles(self):
        return self.figures["workload_ns"] * 1e-9 / self.period


# tables

def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, format_row(cells[0], widths), rule]
    lines += [format_row(row, widths) for row in cells[1:]]
    return "\n".join(lines + [rule])


def format_row(row, widths):
    return " ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()


def mw(value, places=3):
    return f"{value * 1e3:,.{places}f}"


def share(value, total):
    return f"{100 * value / total:.1f}" if total else "--"


def class_section(run, places):
    rows = [[name, mw(value, places), share(value, run.total)] for name, value in run.classes.items() if value]
    rows.append(["total", mw(run.total, places), "100.0"])

    quiet = [flop for flop in run.flops.values() if flop.edges and not flop.changes and not any(flop.inputs.values())]
    estimate = sum(flop.clock for flop in quiet)
    measured = sum(flop.internal for flop in quiet)
    edges = sum(flop.edges for flop in run.flops.values())
    energy = run.classes["flop clock pins"] / edges if edges else 0.0
    text = (
        f"The classes add to {mw(run.total, places)} mW, and the report gives "
        f"{run.figures['power_mw']:,.{places}f} mW. Flop clock pins take {energy * 1e15:.2f} fJ an edge on "
        f"average at {run.figures['clock_slew_ps']:.0f} ps of clock slew. For the {len(quiet)} flops whose inputs "
        f"and output never toggle, this estimate is {share(estimate, measured)}% of the internal power that the "
        f"run gives them."
    )
    return [table(["class", "mW", "share %"], rows), "", textwrap.fill(text, 78), ""]


def unit_section(run, places):
    rows = []
    for unit in run.ordered_units():
        values = run.units[unit]
        total = values["own"] + values["logic"] + values["clock"]
        rows.append([unit, values["flops"], mw(values["own"], places), mw(values["logic"], places),
                     mw(values["clock"], places), mw(total, places), share(total, run.total)])
    rows.append([f"unattributed ({len(run.loose)} cells)", "", "", mw(run.unattributed, places), "",
                 mw(run.unattributed, places), share(run.unattributed, run.total)])
    attributed = sum(values["own"] + values["logic"] + values["clock"] for values in run.units.values())
    rows.append(["total", len(run.flops), "", "", "", mw(attributed + run.unattributed, places), "100.0"])
    headers = ["unit", "flops", "own cells mW", "logic mW", "clock tree mW", "total mW", "share %"]
    return [table(headers, rows), ""]


def idle_row(label, flops, edges, idle, power, places):
    return [label, flops, f"{edges:,.1f}", f"{idle:,.1f}", share(idle, edges), mw(power, places)]


def idle_section(run, places):
    per_unit = {}
    per_group = {}
    for name, flop in run.flops.items():
        idle = max(flop.edges - flop.changes, 0.0)
        for key, store in ((run.unit_of[name], per_unit), (group_of(name), per_group)):
            entry = store.setdefault(key, [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += flop.edges * run.period
            entry[2] += idle * run.period
            entry[3] += flop.clock * idle / flop.edges if flop.edges else 0.0
    headers = ["clocked edges a cycle", "idle edges a cycle", "idle %", "idle clock pins mW"]

    rows = [idle_row(unit, *per_unit[unit], places) for unit in run.ordered_units() if unit in per_unit]
    rows.append(idle_row("all flops", *(sum(entry[column] for entry in per_unit.values()) for column in range(4)),
                         places))
    if run.srams:
        edges = sum(sram.edges for sram in run.srams.values()) * run.period
        # edges beyond the cycles in which ce_in is high, by its duty
        spare = {name: max(sram.edges - sram.enable / run.period, 0.0) for name, sram in run.srams.items()}
        idle = sum(spare.values()) * run.period
        power = sum(sram.clock * spare[name] / sram.edges for name, sram in run.srams.items() if sram.edges)
        rows.append(idle_row(f"SRAM clock pins ({len(run.srams)})", "", edges, idle, power, places))
    out = [table(["unit", "flops"] + headers, rows), ""]

    ranked = sorted(per_group.items(), key=lambda item: -item[1][3])[:10]
    rows = [idle_row(f"``{group}``", *entry, places) for group, entry in ranked]
    return out + [table(["register group", "flops"] + headers, rows), ""]


def level_section(run):
    places = 3 if run.level == "tile" else 2
    heading = "Tile" if run.level == "tile" else "Top"
    out = [heading, "-" * len(heading), ""]
    return out + class_section(run, places) + unit_section(run, places) + idle_section(run, places)


def segment_section(stream, segments):
    runs = [stream] + [run for _, run in segments]
    headers = ["unit or class", "stream"] + [name for name, _ in segments]
    rows = [["window ns"] + [f"{run.figures['workload_ns']:,.0f}" for run in runs]]
    for unit in stream.ordered_units():
        row = [unit]
        for run in runs:
            values = run.units.get(unit, {"own": 0.0, "logic": 0.0, "clock": 0.0})
            row.append(mw(values["own"] + values["logic"] + values["clock"]))
        rows.append(row)
    rows.append(["unattributed"] + [mw(run.unattributed) for run in runs])
    rows.append(["total mW"] + [mw(run.total) for run in runs])
    for name in CLASSES:
        if any(run.classes[name] for run in runs):
            rows.append([name] + [mw(run.classes[name]) for run in runs])
    heading = "Tile by segment"
    out = [heading, "-" * len(heading), "", table(headers, rows), ""]

    rows = []
    for unit in stream.ordered_units():
        rows.append([unit] + [mw(run.units.get(unit, {"logic": 0.0})["logic"]) for run in runs])
    return out + [table(["logic of unit, mW"] + headers[1:], rows), ""]


def main():
    parser = argparse.ArgumentParser(description="Power by class, unit and idle clocking from a sign-off power run.")
    parser.add_argument("--signoff-dir", required=True, help="the build's signoff folder, holding sfu_tile and sfu_top")
    parser.add_argument("--level", choices=["tile", "top", "both"], default="both")
    parser.add_argument("--segment", action="append", default=[], metavar="NAME=DIR",
                        help="a power run of the tile over part of the stream")
    parser.add_argument("--output", help="rst file to write, else standard output")
    args = parser.parse_args()

    out = []
    for level in ["tile", "top"] if args.level == "both" else [args.level]:
        run = Run(Path(args.signoff_dir) / NAME[level], level, args.signoff_dir)
        out += level_section(run)
        if level == "tile" and args.segment:
            segments = []
            for item in args.segment:
                name, _, folder = item.partition("=")
                if not folder:
                    fail(f"--segment {item}: expected NAME=DIR")
                segments.append((name, Run(folder, "tile", args.signoff_dir, run.figures)))
            out += segment_section(run, segments)

    text = "\n".join(out).rstrip() + "\n"
    if args.output:
        Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
