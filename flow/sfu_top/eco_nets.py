#!/usr/bin/env python3
"""usage: eco_nets.py NETLIST.v LIBERTY... > nets.tcl

Finds, in each feeder of a flat netlist, the nets that carry the sine-lane
terms of the argument decode, by random simulation from the registers."""

import gzip
import random
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
FEEDERS = 8


def read_liberty(paths):
    """{cell: (sequential, {pin: (direction, function)})}, read line by line by brace depth."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        depth, cell, pin = 0, None, None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                opened = re.match(r"(\w+)\s*\(\s*\"?([^\s\")]*)\"?\s*\)\s*\{", text)
                if opened:
                    group, name = opened.groups()
                    if group == "cell" and cell is None:
                        cell, cell_depth = name, depth
                        cells[cell] = [False, {}]
                    elif cell and group == "pin" and pin is None:
                        pin, pin_depth = name, depth
                        cells[cell][1][pin] = ["", None]
                    elif cell and group in ("ff", "latch", "statetable", "clock_gating_integrated_cell"):
                        cells[cell][0] = True
                if cell and pin:
                    field = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                    if field and depth == pin_depth + 1:
                        cells[cell][1][pin][0 if field.group(1) == "direction" else 1] = field.group(2).strip()
                if cell and re.match(r"clock_gating_integrated_cell\s*:", text):
                    cells[cell][0] = True
                depth += line.count("{") - line.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    return {name: (sequential, {p: tuple(v) for p, v in pins.items()}) for name, (sequential, pins) in cells.items()}


def expression(function):
    """A Liberty function as a Python expression over the pin dictionary."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
    text = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", text)
    return compile(f"({text}) & MASK", function, "eval")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances, assigns = [], []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return instances, assigns


def register_name(instance):
    name = re.sub(r"\$_[A-Z0-9_]*$", "", instance)
    return re.sub(r"_copy[0-9]+$", "", name)


def main():
    netlist, liberty = sys.argv[1], sys.argv[2:]
    cells = read_liberty(liberty)
    instances, assigns = read_netlist(netlist)
    generator = random.Random(1)
    state = {}

    # Operand bits are sparse in half of the samples, so that zero exponent
    # fields are common there.
    half = (1 << (WIDTH // 2)) - 1

    def variable(name):
        if name not in state:
            bits = generator.getrandbits(WIDTH)
            if ".in_data_q[" in name:
                bits &= ~half | generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
            state[name] = bits
        return state[name]

    # drivers
    value, gates, loads = {"1'b0": 0, "1'b1": MASK}, [], {}
    compiled = {}
    for master, name, pins in instances:
        known = cells.get(master)
        for pin, net in pins.items():
            direction = known[1].get(pin, ("", None))[0] if known else ""
            if direction == "input":
                loads[net] = loads.get(net, 0) + 1
        if not known:
            continue
        sequential, pin_table = known
        for pin, (direction, function) in pin_table.items():
            if direction != "output" or pin not in pins or not pins[pin]:
                continue
            net = pins[pin]
            if sequential and master.startswith(("DFF", "SDF")):
                register = variable(register_name(name))
                value[net] = (~register & MASK) if pin.startswith("QN") else register
            elif function is not None and not sequential:
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = expression(function)
                inputs = {p: n for p, n in pins.items() if pin_table.get(p, ("", None))[0] == "input"}
                gates.append((compiled[key], inputs, net))
            else:
                value[net] = variable(f"{name}/{pin}")

    # combinational nets in order
    pending = {net: (code, pins) for code, pins, net in gates}
    for left, right in assigns:
        pending[left] = (None, right)

    def evaluate(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in value:
                stack.pop()
                continue
            if top not in pending:
                value[top] = variable(f"net {top}")
                stack.pop()
                continue
            code, pins = pending[top]
            inputs = [pins] if code is None else list(pins.values())
            missing = [n for n in inputs if n not in value]
            if missing:
                stack.extend(missing)
                continue
            if code is None:
                value[top] = value[pins]
            else:
                v = {p: value[n] for p, n in pins.items()}
                value[top] = eval(code, {"MASK": MASK}, {"v": v})
            stack.pop()

    for net in list(pending):
        evaluate(net)
    by_value = {}
    for net, bits in value.items():
        if net.startswith("1'b"):
            continue
        by_value.setdefault(bits, []).append(net)

    ports = {net for master, name, pins in instances for net in ()} | {left for left, right in assigns}
    ports |= set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?([^;]+);", open(netlist).read(), re.M))

    def find(bits):
        found = [(net, 0) for net in by_value.get(bits, [])]
        found += [(net, 1) for net in by_value.get(~bits & MASK, [])]
        found = [(net, inverted) for net, inverted in found if loads.get(net, 0) and net.split("[")[0] not in ports]
        return sorted(found, key=lambda item: (loads.get(item[0], 0), item[0]))

    print(f"# generated by flow/sfu_top/eco_nets.py from {netlist}")
    failed = False
    for feeder in range(FEEDERS):
        prefix = f"u_feeder_{feeder}."
        select = [variable(f"u_issue.slot_lane_select_q[{4 * feeder + lane}]") for lane in range(4)]
        data = [variable(f"{prefix}in_data_q[{bit}]") for bit in range(128)]

        def lane_bit(bit):
            word = 0
            for lane in range(4):
                word |= select[lane] & data[32 * lane + bit]
            return word

        exponent = 0
        for bit in range(23, 31):
            exponent |= lane_bit(bit)

        # the four literals of the new term, each true when the term can be
        literals = {
            "sine": variable(f"{prefix}in_sine_q"),
            "not_cosine": ~variable(f"{prefix}in_cosine_q") & MASK,
            "sign": lane_bit(31),
            "zero": ~exponent & MASK,
        }
        chosen = {}
        for literal, bits in literals.items():
            found = find(bits)
            print(f"# feeder {feeder} {literal}: {len(found)} nets: "
                  + " ".join(f"{net}{'(inverted)' * inverted}" for net, inverted in found[:4]))
            if not found:
                failed = True
                continue
            positive = [item for item in found if not item[1]]
            chosen[literal] = (positive or found)[0]
        flops = {}
        for bit in (28, 29):
            flop = [(name, pins) for master, name, pins in instances if register_name(name) == f"{prefix}lane_q[{bit}]"]
            if len(flop) != 1 or "D" not in flop[0][1]:
                print(f"# feeder {feeder} lane_q[{bit}]: {len(flop)} registers")
                failed = True
                continue
            flops[bit] = flop[0]
        if failed:
            continue

        # cells: the term from the nets as they are, then an OR into each D
        negative = [chosen[name][0] for name in literals if chosen[name][1]]
        positive = [chosen[name][0] for name in literals if not chosen[name][1]]
        cells, term = [], f"eco_sine_zero_{feeder}"

        def cell(master, inputs, output):
            cells.append((f"{term}_{len(cells)}", f"{master}_ASAP7_75t_L", inputs, output))
            return output

        if len(negative) == 1:
            positive.append(cell("INVx1", {"A": negative.pop()}, f"{term}_inverted"))
        if not negative:
            factors = [cell("AND4x1", dict(zip("ABCD", positive)), term)]
        elif len(negative) == 3:
            factors = [cell("NOR3x1", dict(zip("ABC", negative)), f"{term}_part"), positive[0]]
        elif len(negative) == 2:
            factors = [cell("NOR2x1", dict(zip("AB", negative)), f"{term}_part_0"),
                       cell("AND2x2", dict(zip("AB", positive)), f"{term}_part_1")]
        else:
            factors = [cell("NOR2x1", dict(zip("AB", negative[:2])), f"{term}_part_0"),
                       cell("NOR2x1", dict(zip("AB", negative[2:])), f"{term}_part_1")]
        for bit, (flop, pins) in sorted(flops.items()):
            if len(factors) == 1:
                cell("OR2x2", {"A": pins["D"], "B": factors[0]}, f"{term}_d{bit}")
            else:
                cell("AO21x1", {"A1": factors[0], "A2": factors[1], "B": pins["D"]}, f"{term}_d{bit}")

        # the cells' function, simulated on the same samples
        wanted = literals["sine"] & literals["not_cosine"] & literals["sign"] & literals["zero"]
        made = dict(value)
        for name, master, inputs, output in cells:
            v = {pin: made[net] for pin, net in inputs.items()}
            kind = master.split("_")[0]
            made[output] = {
                "INVx1": lambda: ~v["A"],
                "AND4x1": lambda: v["A"] & v["B"] & v["C"] & v["D"],
                "NOR3x1": lambda: ~(v["A"] | v["B"] | v["C"]),
                "NOR2x1": lambda: ~(v["A"] | v["B"]),
                "AND2x2": lambda: v["A"] & v["B"],
                "OR2x2": lambda: v["A"] | v["B"],
                "AO21x1": lambda: v["A1"] & v["A2"] | v["B"],
            }[kind]() & MASK
        for bit, (flop, pins) in sorted(flops.items()):
            if made[f"{term}_d{bit}"] != value[pins["D"]] | wanted:
                print(f"# feeder {feeder}: the new D of lane_q[{bit}] is not the old one or the term")
                failed = True

        for name, master, inputs, output in cells:
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in inputs.items())
            print(f"lappend eco_cells [list {name} {master} [list {connections}] {output}]")
        for bit, (flop, pins) in sorted(flops.items()):
            print(f"lappend eco_loads [list {{{flop}}} D {term}_d{bit}]")
    if failed:
        print("error: a term, a register or a check of the new cells failed", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
