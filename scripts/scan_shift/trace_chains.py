import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$")
PASS_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
COPY_SUFFIX = re.compile(r"_copy\d+")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.parameters = {}
        self.instances = []
        self.assigns = []
        self.loads = {}
        self.outputs = set()

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        found = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                found.extend(self.bits(port))
        return found


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"`\w+[^\n]*", " ", text)


def tokens_of(text):
    return TOKEN.findall(strip_comments(text))


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
            if token in ("endmodule", "endprimitive", "endspecify", "endtable"):
                yield statement
                statement = []
    if statement:
        yield statement


# bits of a connection, most significant first, and None for a constant
def expression_bits(module, tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        item = []
        for token in tokens[1:-1]:
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
            if token == "," and depth == 0:
                bits.extend(expression_bits(module, item))
                item = []
            else:
                item.append(token)
        bits.extend(expression_bits(module, item))
        return bits
    if "'" in tokens[0]:
        size = tokens[0].split("'")[0]
        return [None] * (int(size) if size else 1)
    name = tokens[0]
    if len(tokens) >= 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) >= 6 and tokens[1] == "[" and tokens[3] == ":":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return module.bits(name)


def value(module, tokens):
    text = " ".join(str(module.parameters.get(token, token)) for token in tokens)
    if not re.fullmatch(r"[0-9+\-*/() ]+", text):
        raise TraceError(f"cannot size {text} in {module.name}")
    return int(eval(text.replace("/", "//"), {"__builtins__": {}}))


def closing(tokens, start):
    depth = 0
    for index in range(start, len(tokens)):
        depth += tokens[index] in "([{"
        depth -= tokens[index] in ")]}"
        if depth == 0:
            return index
    raise TraceError(f"unbalanced {tokens[start]} in {' '.join(tokens[:3])}")


def items(tokens):
    found = []
    depth = 0
    item = []
    for token in tokens:
        depth += token in "([{"
        depth -= token in ")]}"
        if token == "," and depth == 0:
            found.append(item)
            item = []
        else:
            item.append(token)
    if item:
        found.append(item)
    return found


def header(module, statement):
    position = 2
    if position < len(statement) and statement[position] == "#":
        close = closing(statement, position + 1)
        for item in items(statement[position + 2:close]):
            if "=" in item:
                equals = item.index("=")
                module.parameters[item[equals - 1]] = value(module, item[equals + 1:])
        position = close + 1
    if position < len(statement) and statement[position] == "(":
        close = closing(statement, position)
        for item in items(statement[position + 1:close]):
            if item[0] in ("input", "output", "inout"):
                declaration(module, item)
            elif len(item) == 1:
                module.ports.append(item[0])


def declaration(module, statement):
    direction = statement[0]
    rest = statement[1:]
    while rest and rest[0] in ("wire", "reg", "logic", "signed", "bit"):
        rest = rest[1:]
    span = None
    if rest and rest[0] == "[":
        close = closing(rest, 0)
        colon = rest.index(":")
        span = (value(module, rest[1:colon]), value(module, rest[colon + 1:close]))
        rest = rest[close + 1:]
    for token in rest:
        if token == ",":
            continue
        if span:
            module.ranges[token] = span
        if direction in ("input", "output", "inout"):
            module.directions[token] = direction
            if token not in module.ports:
                module.ports.append(token)


def parse(text, modules):
    module = None
    skipping = None
    for statement in split_statements(tokens_of(text)):
        if not statement:
            continue
        head = statement[0]
        if skipping:
            if head == skipping or statement[-1] == skipping:
                skipping = None
            continue
        if head in ("primitive", "specify", "table"):
            skipping = "end" + head
            if statement[-1] == skipping:
                skipping = None
            continue
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
            header(module, statement)
            continue
        if head == "endmodule" or statement[-1] == "endmodule":
            module = None
            continue
        if module is None:
            continue
        if head in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
            declaration(module, statement)
        elif head == "assign":
            equals = statement.index("=")
            module.assigns.append((statement[1:equals], statement[equals + 1:]))
        elif len(statement) > 3 and IDENTIFIER.match(statement[0]) and (
            statement[1] == "#" or (IDENTIFIER.match(statement[1]) and statement[2] == "(")):
            module.instances.append(instance_statement(statement))


def instance_statement(statement):
    cell = statement[0]
    position = 1
    if statement[position] == "#":
        depth = 0
        position += 1
        while True:
            token = statement[position]
            depth += token == "("
            depth -= token == ")"
            position += 1
            if depth == 0:
                break
    name = statement[position]
    body = statement[position + 2:-1]
    pins = {}
    index = 0
    while index < len(body):
        if body[index] == ".":
            pin = body[index + 1]
            depth = 0
            start = index + 3
            end = start
            while end < len(body):
                token = body[end]
                if token in "({":
                    depth += 1
                elif token in ")}":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = body[start:end]
            index = end + 1
        else:
            index += 1
    return Instance(cell, name, pins)


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        if top not in modules:
            raise TraceError(f"no module {top} in the netlists")
        self.top = top
        self.copies = set()
        self.netlists = {name for name, module in modules.items() if module.instances or module.assigns}
        for module in modules.values():
            if module.name in self.netlists:
                self.connect(module)

    def connect(self, module):
        for instance in module.instances:
            cell = self.modules.get(instance.cell)
            if cell is None:
                raise TraceError(f"no model of {instance.cell} for {module.name}/{instance.name}")
            pins = {}
            for pin, expression in instance.pins.items():
                names = cell.bits(pin)
                bits = expression_bits(module, expression)
                bits = ([None] * len(names) + bits)[-len(names):]
                for bit, net in zip(names, bits):
                    pins[bit] = net
            instance.pins = pins
            for bit, net in pins.items():
                if net is not None and cell.directions.get(bit.split("[")[0]) == "input":
                    module.loads.setdefault(net, []).append((instance, bit))
        assigns = []
        for left, right in module.assigns:
            for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                if target is not None and source is not None:
                    assigns.append((target, source))
                    module.loads.setdefault(source, []).append((None, target))
        module.assigns = assigns
        module.outputs = set(module.port_bits("output"))

    def cell(self, instance):
        return self.modules[instance.cell]

    def is_scan_flop(self, instance):
        cell = self.cell(instance)
        return instance.cell not in self.netlists and "SI" in cell.directions and "SE" in cell.directions

    def flop_output(self, instance):
        cell = self.cell(instance)
        outputs = cell.port_bits("output")
        if len(outputs) != 1:
            raise TraceError(f"scan flop {instance.name} has outputs {outputs}")
        return outputs[0], outputs[0] == "QN"

    def pass_output(self, instance, pin):
        cell = self.cell(instance)
        if instance.cell in self.netlists or not PASS_CELL.match(instance.cell):
            return None
        inputs = cell.port_bits("input")
        outputs = cell.port_bits("output")
        if inputs != [pin] or len(outputs) != 1:
            return None
        return outputs[0], bool(INVERTING_CELL.match(instance.cell))

    # the scan inputs and scan_out ports that a net reaches through buffers,
    # inverters and block ports
    def follow(self, context, net):
        ends = []
        stack = [(context, net, 0, 0)]
        seen = set()
        while stack:
            context, net, inversions, buffers = stack.pop()
            if net is None or (context, net) in seen:
                continue
            seen.add((context, net))
            module = self.modules[context[-1][0]]
            for instance, pin in module.loads.get(net, []):
                if instance is None:
                    stack.append((context, pin, inversions, buffers))
                    continue
                if instance.cell in self.netlists:
                    inner = context + ((instance.cell, instance.name),)
                    stack.append((inner, pin, inversions, buffers))
                    continue
                if self.is_scan_flop(instance):
                    if pin == "SI":
                        ends.append(("flop", context, instance, inversions, buffers))
                    continue
                passed = self.pass_output(instance, pin)
                if passed:
                    output, inverting = passed
                    stack.append((context, instance.pins.get(output), inversions + inverting, buffers + 1))
            if net in module.outputs:
                if len(context) == 1:
                    if net.startswith("scan_out["):
                        ends.append(("port", context, net, inversions, buffers))
                else:
                    parent = context[:-1]
                    holder = self.find_instance(parent[-1][0], context[-1][1])
                    stack.append((parent, holder.pins.get(net), inversions, buffers))
        return ends

    def find_instance(self, module_name, instance_name):
        for instance in self.modules[module_name].instances:
            if instance.name == instance_name:
                return instance
        raise TraceError(f"no instance {instance_name} in {module_name}")

    def scan_flops(self, module_name, context):
        found = []
        for instance in self.modules[module_name].instances:
            if instance.cell in self.netlists:
                found.extend(self.scan_flops(instance.cell, context + ((instance.cell, instance.name),)))
            elif self.is_scan_flop(instance):
                found.append((context, instance))
        return found

    # A flop whose scan input is tied to its data input is kept off the chains,
    # such as a synchronizer's. It is taken as a link only where it is the sole
    # way on, since a chain can also pass to a flop whose data is the link.
    def is_kept_off(self, end):
        kind, _, item, _, _ = end
        return kind == "flop" and item.pins.get("SI") == item.pins.get("D")

    # A register copy that the layout adds (NAME_copyN) takes its original's
    # scan input and stays off the chain, so it only shadows the original.
    # Hold repair may buffer the two inputs apart, so a copy counts as one
    # where the same chain net reaches it and its original, through buffers
    # only, with the same polarity.
    def shadows(self, ends):
        polarity = {(end[1], end[2].name): end[3] % 2 for end in ends if end[0] == "flop"}
        kept = []
        for end in ends:
            if end[0] == "flop":
                original = COPY_SUFFIX.sub("", end[2].name, count=1)
                if original != end[2].name and polarity.get((end[1], original)) == end[3] % 2:
                    self.copies.add((end[1], end[2].name))
                    continue
            kept.append(end)
        return kept

    def trace(self, index):
        finish = f"scan_out[{index}]"
        context = ((self.top, ""),)
        net = f"scan_in[{index}]"
        flops = []
        visited = set()
        inversions = 0
        buffers = 0
        while True:
            ends = self.follow(context, net)
            if len(ends) > 1:
                ends = [end for end in ends if not self.is_kept_off(end)] or ends
                ends = self.shadows(ends)
            if not ends:
                raise TraceError(f"chain {index} ends after {len(flops)} flops at net {net}")
            if len(ends) > 1:
                names = ", ".join(end[2] if end[0] == "port" else end[2].name for end in ends[:4])
                raise TraceError(f"chain {index} branches after {len(flops)} flops at net {net} to {names}")
            kind, context, item, inverted, passed = ends[0]
            inversions += inverted
            buffers += passed
            if kind == "port":
                if item != finish:
                    raise TraceError(f"chain {index} reaches {item}, not {finish}")
                return flops, inversions, buffers
            key = (context, item.name)
            if key in visited:
                raise TraceError(f"chain {index} loops back to {item.name}")
            visited.add(key)
            flops.append(key)
            output, inverting = self.flop_output(item)
            inversions += inverting
            net = item.pins.get(output)


def location(context):
    return "/".join(name for _, name in context[1:]) or context[0][0]


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--package", required=True, help="SystemVerilog package to write")
    parser.add_argument("files", nargs="+", help="netlists and cell models")
    options = parser.parse_args()

    modules = {}
    for path in options.files:
        with open(path, encoding="utf-8", errors="replace") as source:
            parse(source.read(), modules)

    faults = []
    rows = []
    summary = "no scan flops counted"
    try:
        design = Design(modules, options.top)
        top = modules[options.top]
        count = len([bit for bit in top.port_bits("input") if bit.startswith("scan_in[")])
        if count == 0 or count != len([bit for bit in top.port_bits("output") if bit.startswith("scan_out[")]):
            raise TraceError(f"{options.top} has no matching scan_in and scan_out ports")
        chained = set()
        for index in range(count):
            try:
                flops, inversions, buffers = design.trace(index)
            except TraceError as fault:
                faults.append(str(fault))
                rows.append((index, 0, 0, 0, "untraced"))
                continue
            chained.update(flops)
            share = {}
            for context, _ in flops:
                share[location(context)] = share.get(location(context), 0) + 1
            where = ", ".join(f"{count} in {name}" for name, count in share.items())
            rows.append((index, len(flops), inversions, buffers, where))
        every = design.scan_flops(options.top, ((options.top, ""),))
        unchained = [(context, flop) for context, flop in every if (context, flop.name) not in chained]
        kept_off = [(context, flop) for context, flop in unchained if flop.pins.get("SI") == flop.pins.get("D")]
        summary = f"{len(every)} scan flops, {len(kept_off)} kept off the chains with their scan input on their data"
        copies = [(context, flop) for context, flop in unchained if (context, flop.name) in design.copies]
        summary += f", {len(copies)} register copies beside their originals"
        unchained = [flop for flop in unchained if flop not in kept_off and flop not in copies]
        if unchained:
            context, flop = unchained[0]
            faults.append(f"{len(unchained)} of {len(every)} scan flops are on no traced chain, "
                          f"such as {location(context)}/{flop.name}")
    except TraceError as fault:
        faults.append(str(fault))

    with open(options.table, "w", encoding="utf-8") as table:
        table.write("chain flops inversions buffers where\n")
        for index, length, inversions, buffers, where in rows:
            table.write(f"{index} {length} {inversions} {buffers} {where}\n")
            print(f"trace: chain {index}: {length} flops, {inversions} inversions, {buffers} buffers ({where})")

    print(f"trace: {summary}")

    lengths = ", ".join(str(row[1]) for row in rows) or "0"
    inversions = ", ".join(str(row[2]) for row in rows) or "0"
    places = ", ".join(f"\"{row[4]}\"" for row in rows) or "\"\""
    with open(options.package, "w", encoding="utf-8") as package:
        package.write("// written by scripts/scan_shift/trace_chains.py\n")
        package.write("package scan_chains;\n")
        package.write(f"  localparam string DESIGN = \"{options.top}\";\n")
        package.write(f"  localparam int COUNT = {max(len(rows), 1)};\n")
        package.write(f"  localparam int LENGTH [COUNT] = '{{{lengths}}};\n")
        package.write(f"  localparam int INVERSIONS [COUNT] = '{{{inversions}}};\n")
        package.write(f"  localparam string PLACES [COUNT] = '{{{places}}};\n")
        package.write("endpackage\n")

    for fault in faults:
        print(f"trace: FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
