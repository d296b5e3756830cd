#!/usr/bin/env python3
# ECO cone comparison

import argparse
import os
import random
import re
import subprocess
import sys
import threading


# Stop the whole process, since the work runs in a thread with a deep stack
def fail(message):
    print(f"[eco] cones: FAIL, {message}", flush=True)
    os._exit(1)


def say(message):
    print(f"[eco] cones: {message}", flush=True)


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.buses = {}


def group_end(text, start):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    fail(f"unbalanced braces in a Liberty group at offset {start}")


def read_liberty(path, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    bus_widths = {}
    for match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
        if width:
            bus_widths[match.group(1)] = int(width.group(1))
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        body = text[match.end():group_end(text, match.end() - 1)]
        cell = Cell(match.group(1))

        # Drop the scan view of a test cell, which repeats the pins
        test = re.search(r"\btest_cell\s*\(\s*\)\s*\{", body)
        if test:
            body = body[:test.start()] + body[group_end(body, test.end() - 1):]

        if re.search(r"\bmemory\s*\(", body):
            cell.kind = "macro"
        elif re.search(r"clock_gating_integrated_cell", body):
            cell.kind = "gate"
        elif re.search(r"\bff\s*\(", body):
            cell.kind = "flop"
        elif re.search(r"\blatch\s*\(", body):
            cell.kind = "latch"
        clocked = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", body)
        enable = re.search(r"\benable\s*:\s*\"([^\"]*)\"", body)
        for expression in (clocked, enable):
            if expression:
                cell.clocks.update(re.findall(r"[A-Za-z_]\w*", expression.group(1)))

        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
            pin_end = group_end(body, pin.end() - 1)
            pin_body = body[pin.end():pin_end]
            # Keep only the pin's own attributes, not those of its timing groups
            own = re.sub(r"\w+\s*\([^)]*\)\s*\{", "{", pin_body)
            while True:
                stripped = re.sub(r"\{[^{}]*\}", "", own)
                if stripped == own:
                    break
                own = stripped
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", own)
            if not direction or direction.group(1) == "internal":
                continue
            name = pin.group(2)
            cell.directions[name] = direction.group(1)
            if pin.group(1) == "bus":
                bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", own)
                if not bus_type or bus_type.group(1) not in bus_widths:
                    fail(f"bus {cell.name}/{name} has no known width in {path}")
                cell.buses[name] = bus_widths[bus_type.group(1)]
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
            if function and direction.group(1) == "output":
                cell.functions[name] = function.group(1)
            if re.search(r"\bclock\s*:\s*\"?true\"?", own):
                cell.clocks.add(name)
        if cell.kind == "logic" and cell.functions:
            values = set(cell.functions.values())
            if values <= {"0", "1"} and not [d for d in cell.directions.values() if d == "input"]:
                cell.kind = "tie"
        if cell.kind == "logic" and cell.directions and not cell.functions:
            cell.kind = "other"
        cells[cell.name] = cell


# Liberty functions, as a template with the input pins in braces and {ONE} for a constant 1

def function_template(text, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(~{primary()})"
        elif token == "(":
            result = expression()
            if take() != ")":
                fail(f"cannot parse the function {text!r}")
        elif token == "0":
            result = "{ZERO}"
        elif token == "1":
            result = "{ONE}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in inputs:
                fail(f"function {text!r} names an unknown pin {token}")
            result = "{" + token + "}"
        else:
            fail(f"cannot parse the function {text!r}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def product():
        result = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = f"({result} ^ {product()})"
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    template = expression()
    if position != len(tokens):
        fail(f"cannot parse the function {text!r}")
    return template


def compile_function(text, inputs):
    template = function_template(text, inputs)
    body = template.format(ZERO="0", ONE="MASK", **{pin: f"v[{pin!r}]" for pin in inputs})
    return eval(f"lambda v, MASK: ({body}) & MASK")


# Flat gate-level netlists as written by Yosys or OpenROAD

class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = {}


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    statements = []
    current = []
    for token in re.finditer(r"\\\S+\s|[^\s;]+|;", text):
        piece = token.group()
        if piece == ";":
            statements.append(" ".join(current))
            current = []
        else:
            current.append(piece.strip() if not piece.startswith("\\") else piece)
    return statements


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def expand(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        bits = []
        for part in re.findall(r"\\\S+\s|[^,\s]+", inner):
            bits.extend(expand(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xz]+)", expression)
    if constant:
        return [f"const:{bit}" for bit in constant.group(2)]
    name = net_name(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path, cells):
    netlist = Netlist()
    text = open(path).read()
    module = re.search(r"\bmodule\b", text)
    if not module or len(re.findall(r"^\s*module\b", text, flags=re.M)) != 1:
        fail(f"{path} must hold exactly one flat module")
    widths = {}
    for statement in split_statements(text[module.start():]):
        words = statement.split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ("module", "endmodule"):
            continue
        if keyword in ("input", "output", "inout", "wire", "reg"):
            declaration = re.fullmatch(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement.strip())
            names = [net_name(name) for name in re.findall(r"\\\S+\s|[^,\s]+", declaration.group(4) + " ")]
            for name in names:
                if declaration.group(2) is not None:
                    widths[name] = (int(declaration.group(2)), int(declaration.group(3)))
                if keyword in ("input", "output", "inout"):
                    for bit in expand(name, widths):
                        netlist.ports[bit] = keyword
            continue
        if keyword == "assign":
            assignment = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement.strip())
            if not assignment:
                fail(f"cannot read the assignment {statement!r} in {path}")
            left = expand(assignment.group(1), widths)
            right = expand(assignment.group(2), widths)
            if len(left) != len(right):
                fail(f"assignment {statement!r} has unequal widths in {path}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue
        instance = re.fullmatch(r"([\w$]+)\s+(\\\S+\s|\S+)\s*\((.*)\)", statement.strip(), flags=re.S)
        if not instance:
            fail(f"cannot read the statement {statement[:80]!r} in {path}")
        master = instance.group(1)
        name = net_name(instance.group(2))
        if master not in cells:
            fail(f"cell {name} has the master {master}, which no Liberty file defines")
        cell = cells[master]
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)\s*(?:,|$)",
                                      instance.group(3).strip()):
            pin, expression = connection.group(1), connection.group(2)
            if not expression.strip():
                continue
            bits = expand(expression, widths)
            if pin in cell.buses:
                width = cell.buses[pin]
                if len(bits) != width:
                    fail(f"{name}/{pin} connects {len(bits)} bits to a bus of {width}")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = bit
            elif len(bits) == 1:
                pins[pin] = bits[0]
            else:
                fail(f"{name}/{pin} connects {len(bits)} bits to a single pin")
        netlist.instances[name] = (master, pins)

    # Resolve assignments to the net that drives them
    def resolve(bit):
        seen = 0
        while bit in netlist.aliases and seen < 1000:
            bit = netlist.aliases[bit]
            seen += 1
        return bit

    for name, (master, pins) in netlist.instances.items():
        for pin in pins:
            pins[pin] = resolve(pins[pin])
    netlist.port_nets = {port: resolve(port) for port in netlist.ports}
    return netlist


def pin_direction(cells, master, pin):
    cell = cells[master]
    base = pin.split("[")[0]
    direction = cell.directions.get(pin) or cell.directions.get(base)
    if direction is None:
        fail(f"{master} has no pin {pin}")
    return direction


# Drivers, leaves and structural signatures

class Design:
    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.driver = {}
        self.loads = {}
        for port, direction in netlist.ports.items():
            net = netlist.port_nets[port]
            if direction == "input":
                self.driver[net] = ("port", port, None)
            else:
                self.loads.setdefault(net, []).append(("port", port, None))
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net.startswith("const:"):
                    continue
                if pin_direction(cells, master, pin) == "output":
                    if net in self.driver and self.driver[net][0] != "port":
                        fail(f"net {net} of the {label} netlist has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append(("cell", name, pin))
        self.signatures = {}

    def kind(self, name):
        return self.cells[self.netlist.instances[name][0]].kind

    def is_buffer(self, name):
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        if cell.kind != "logic" or len(cell.functions) != 1:
            return False
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        return len(inputs) == 1 and list(cell.functions.values())[0].strip() == inputs[0]

    def buffer_input(self, name):
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        pin = [pin for pin, direction in cell.directions.items() if direction == "input"][0]
        return pins.get(pin)

    # Source of a net behind buffers: a port, a leaf pin, a constant, a logic output or nothing
    def source(self, net):
        for _ in range(10000):
            if net is None:
                return ("none", None, None)
            if net.startswith("const:"):
                return ("const", net[6:], None)
            driver = self.driver.get(net)
            if driver is None:
                return ("none", net, None)
            if driver[0] == "port":
                return driver
            name, pin = driver[1], driver[2]
            kind = self.kind(name)
            if kind == "tie":
                return ("const", self.cells[self.netlist.instances[name][0]].functions[pin], None)
            if kind == "logic" and self.is_buffer(name):
                net = self.buffer_input(name)
                continue
            if kind == "logic":
                return ("logic", name, pin)
            return ("leaf", name, pin)
        fail(f"buffer loop at {net}")

    def signature(self, net, interned):
        source = self.source(net)
        if source[0] != "logic":
            return interned.setdefault(source, len(interned))
        key = (source[1], source[2])
        if key in self.signatures:
            return self.signatures[key]
        master, pins = self.netlist.instances[source[1]]
        cell = self.cells[master]
        inputs = tuple((pin, self.signature(pins.get(pin), interned))
                       for pin in sorted(cell.directions) if cell.directions[pin] == "input")
        value = interned.setdefault((master, source[2], inputs), len(interned))
        self.signatures[key] = value
        return value

    # Endpoints: data pins of registers, clock gates and macros, and output ports
    def endpoints(self):
        result = {}
        clocks = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells[master]
            if cell.kind not in ("flop", "latch", "gate", "macro"):
                continue
            for pin in sorted(cell.directions):
                if cell.directions[pin] != "input":
                    continue
                if cell.buses.get(pin):
                    bits = [f"{pin}[{index}]" for index in range(cell.buses[pin])]
                else:
                    bits = [pin]
                for bit in bits:
                    if pin in cell.clocks:
                        clocks[(name, bit)] = self.clock_root(pins.get(bit))
                    else:
                        result[(name, bit)] = pins.get(bit)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                result[("port", port)] = self.netlist.port_nets[port]
        return result, clocks

    # The clock gate or port that a clock net comes from
    def clock_root(self, net):
        for _ in range(1000):
            source = self.source(net)
            if source[0] == "const":
                return f"const:{source[1]}"
            if source[0] == "port":
                return source[1]
            if source[0] == "leaf" and self.kind(source[1]) == "gate":
                return source[1]
            if source[0] == "logic":
                master, pins = self.netlist.instances[source[1]]
                inputs = [pin for pin, direction in self.cells[master].directions.items() if direction == "input"]
                if len(inputs) == 1:
                    net = pins.get(inputs[0])
                    continue
            return f"unknown:{net}"
        fail(f"clock loop at {net}")


# Random simulation with leaf values shared between both netlists. A difference is a counterexample, and equal
# values only pick the pairs that the proof then takes up.

class Simulation:
    def __init__(self, design, leaf_values, width, compiled):
        self.design = design
        self.leaf_values = leaf_values
        self.width = width
        self.mask = (1 << width) - 1
        self.compiled = compiled
        self.values = {}

    def value(self, net):
        design = self.design
        values = self.values
        if net is None:
            return 0
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = design.source(current)
            if source[0] == "const":
                values[current] = self.mask if source[1] == "1" else 0
            elif source[0] in ("port", "leaf", "none"):
                if source not in self.leaf_values:
                    self.leaf_values[source] = random.getrandbits(self.width)
                values[current] = self.leaf_values[source]
            else:
                master, pins = design.netlist.instances[source[1]]
                cell = design.cells[master]
                inputs = {pin: pins.get(pin) for pin, direction in cell.directions.items() if direction == "input"}
                pending = [net for net in inputs.values() if net is not None and net not in values]
                if pending:
                    stack.extend(pending)
                    continue
                operands = {pin: (values[net] if net is not None else 0) for pin, net in inputs.items()}
                key = (master, source[2])
                if key not in self.compiled:
                    self.compiled[key] = compile_function(cell.functions[source[2]], inputs)
                values[current] = self.compiled[key](operands, self.mask)
            stack.pop()
        return values[net]


# Proof of net pairs with Yosys, each cone cut at its leaves

class ConeWriter:
    def __init__(self, design, prefix, leaf_names):
        self.design = design
        self.prefix = prefix
        self.leaf_names = leaf_names
        self.wires = {}
        self.lines = []

    def operand(self, net):
        source = self.design.source(net)
        if source[0] == "const":
            return "1'b1" if source[1] == "1" else "1'b0"
        if source[0] in ("port", "leaf", "none"):
            return self.leaf_names.setdefault(source, f"l{len(self.leaf_names)}")
        key = (source[1], source[2])
        if key in self.wires:
            return self.wires[key]
        master, pins = self.design.netlist.instances[source[1]]
        cell = self.design.cells[master]
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        operands = {pin: self.operand(pins.get(pin)) for pin in inputs}
        wire = f"{self.prefix}{len(self.wires)}"
        self.wires[key] = wire
        template = function_template(cell.functions[source[2]], inputs)
        self.lines.append(f"  wire {wire};")
        self.lines.append(f"  assign {wire} = " + template.format(ZERO="1'b0", ONE="1'b1", **operands) + ";")
        return wire


# Prove pairs of nets equal with Yosys and ABC. The miter has one output a pair, which is 1 where both nets agree,
# and each output that SAT sweeping reduces to the constant 1 is proved. A pair left open counts as different.
def prove(pairs, patched, base, work, label):
    if not pairs:
        return set()
    leaf_names = {}
    gold = ConeWriter(patched, "p", leaf_names)
    gate = ConeWriter(base, "b", leaf_names)
    gold_outputs = [gold.operand(pair[0]) for pair in pairs]
    gate_outputs = [gate.operand(pair[1]) for pair in pairs]
    inverted = [len(pair) > 2 and pair[2] for pair in pairs]

    # Settle pairs of two leaves or constants here, since Yosys folds their miter outputs away
    unproven = set()
    outputs = []
    for index, (left, right) in enumerate(zip(gold_outputs, gate_outputs)):
        if left.startswith(("p", "b")) or right.startswith(("p", "b")):
            outputs.append((index, left, right))
        elif left != right or inverted[index]:
            unproven.add(index)
    if not outputs:
        return unproven
    ports = sorted(leaf_names.values(), key=lambda name: int(name[1:]))
    text = [f"module miter(" + ", ".join([f"input {name}" for name in ports] +
                                         [f"output c{index}" for index, left, right in outputs]) + ");"]
    text.extend(gold.lines)
    text.extend(gate.lines)
    for index, left, right in outputs:
        text.append(f"  assign c{index} = {'' if inverted[index] else '~'}({left} ^ {right});")
    text.append("endmodule")
    verilog = os.path.join(work, f"{label}.v")
    aiger = os.path.join(work, f"{label}.aig")
    swept = os.path.join(work, f"{label}_swept.aig")
    names = os.path.join(work, f"{label}.map")
    with open(verilog, "w") as handle:
        handle.write("\n".join(text) + "\n")
    for path in (aiger, swept, names):
        if os.path.exists(path):
            os.remove(path)

    # Map the miter to an AIG and sweep it
    script = (f"read_verilog {verilog}; hierarchy -top miter; proc; techmap; opt_clean; aigmap; "
              f"write_aiger -map {names} {aiger}")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, f"{label}_yosys.log"), "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, text=True)
    if result.returncode != 0 or not os.path.exists(aiger):
        fail(f"the {label} proof did not run, see {label}_yosys.log")
    result = subprocess.run(["yosys-abc", "-c", f"read {aiger}; strash; fraig -C 20000; write_aiger {swept}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, f"{label}_abc.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not os.path.exists(swept):
        fail(f"the {label} sweep did not run, see {label}_abc.log")

    # Read the outputs' literals, which binary AIGER keeps as text lines after the header
    lines = open(swept, "rb").read().split(b"\n")
    header = lines[0].split()
    if header[0] != b"aig" or len(header) < 6:
        fail(f"cannot read {swept}")
    latches, count = int(header[3]), int(header[4])
    literals = [int(line) for line in lines[1 + latches:1 + latches + count]]
    order = {}
    for line in open(names):
        fields = line.split()
        if fields[0] == "output":
            order[int(fields[1])] = fields[3]
    expected = sorted(f"c{index}" for index, left, right in outputs)
    if len(literals) != len(outputs) or sorted(order.values()) != expected:
        fail(f"the {label} sweep returned {len(literals)} outputs for {len(outputs)} pairs")
    proved = {int(order[position][1:]) for position, literal in enumerate(literals) if literal == 1}
    return unproven | ({index for index, left, right in outputs} - proved)


# Edit list for the database

def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def quote(*fields):
    return " ".join("{" + str(field) + "}" for field in fields)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--scan-map", required=True)
    parser.add_argument("--db-cells", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--fresh-ports", nargs="*", default=[],
                        help="input ports whose fan-out logic in the new cones is built afresh, never reused")
    parser.add_argument("--fresh-cells", help="file that takes the names of the cells built afresh")
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)

    # Read the cells and both netlists
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    say(f"{len(cells)} cells read from {len(arguments.liberty)} Liberty files")
    base = Design(read_netlist(arguments.base, cells), cells, "base")
    patched = Design(read_netlist(arguments.patched, cells), cells, "patched")
    say(f"base netlist {len(base.netlist.instances)} cells, patched netlist {len(patched.netlist.instances)} cells")
    if set(base.netlist.ports) != set(patched.netlist.ports):
        fail("the patched netlist has other ports: "
             f"{sorted(set(base.netlist.ports) ^ set(patched.netlist.ports))[:10]}")
    database_cells = set(open(arguments.db_cells).read().split())
    scan_map = dict(pair.split(":") for pair in arguments.scan_map.split())

    # Find new and removed registers
    def registers(design):
        return {name for name, (master, pins) in design.netlist.instances.items()
                if cells[master].kind in ("flop", "latch", "gate", "macro")}

    base_registers = registers(base)
    patched_registers = registers(patched)
    added = sorted(patched_registers - base_registers)
    removed = sorted(base_registers - patched_registers)
    for name in added + removed:
        kind = patched.kind(name) if name in patched_registers else base.kind(name)
        if kind != "flop":
            fail(f"the patch adds or removes the {kind} {name}, which the import cannot map")
    for name in sorted(base_registers & patched_registers):
        if base.netlist.instances[name][0] != patched.netlist.instances[name][0]:
            fail(f"{name} changes its master from {base.netlist.instances[name][0]} "
                 f"to {patched.netlist.instances[name][0]}")
    for name in base_registers:
        if db_name(name) not in database_cells:
            fail(f"register {name} of the released synthesis is missing from the database")

    # Check that no kept register changes its clock, and that each new flop has a known one
    base_endpoints, base_clocks = base.endpoints()
    patched_endpoints, patched_clocks = patched.endpoints()
    for key, root in patched_clocks.items():
        if root.startswith("unknown:"):
            fail(f"cannot trace the clock of {key[0]}/{key[1]} in the patched netlist")
        if key in base_clocks and base_clocks[key] != root:
            fail(f"{key[0]}/{key[1]} moves from clock {base_clocks[key]} to {root}")
        if key[0] in added and root not in base_registers and root not in patched.netlist.ports:
            fail(f"new flop {key[0]} is clocked by {root}, which the released database does not hold")

    # Compare the endpoints' cones by structure, leaves named
    interned = {}
    for key in patched_endpoints:
        if key[0] not in added and key not in base_endpoints:
            fail(f"endpoint {key[0]}/{key[1]} is new on a kept register")
    differing = sorted(key for key, net in patched_endpoints.items() if key[0] not in added and
                       patched.signature(net, interned) != base.signature(base_endpoints[key], interned))
    say(f"{len(differing)} endpoints differ in structure, {len(added)} new flops, {len(removed)} removed flops")

    # Simulate both netlists on the same leaf values
    random.seed(1)
    leaf_values = {}
    compiled = {}
    width = 2048
    base_simulation = Simulation(base, leaf_values, width, compiled)
    patched_simulation = Simulation(patched, leaf_values, width, compiled)

    # Prove the endpoints whose cones differ only in structure, and keep their released cones. ABC maps a changed
    # module afresh, so most of its cones change structure without changing function.
    reasons = {}
    candidates = []
    for key in differing:
        if patched_endpoints[key] is None or base_endpoints[key] is None:
            reasons[key] = "connection"
        elif base_simulation.value(base_endpoints[key]) != patched_simulation.value(patched_endpoints[key]):
            reasons[key] = "function"
        else:
            candidates.append(key)
    unproven = prove([(patched_endpoints[key], base_endpoints[key]) for key in candidates],
                     patched, base, arguments.work, "endpoints")
    kept = []
    for index, key in enumerate(candidates):
        if index in unproven:
            reasons[key] = "function"
        else:
            kept.append(key)
    changed = sorted(reasons)
    say(f"{len(kept)} endpoints proved equal and kept, {len(changed)} changed "
        f"({len(candidates) - len(kept)} of them found by the proof)")
    for key in patched_endpoints:
        if key[0] in added:
            reasons[key] = "new flop"

    # Index the released logic by structure and by simulated value, keeping only cells that the database holds
    # A net that takes one value on all but a few of the vectors, such as a tag compare, matches too many others
    # by value, and is matched by structure alone.
    by_structure = {}
    by_value = {}
    quiet = 8
    for name, (master, pins) in base.netlist.instances.items():
        if cells[master].kind != "logic" or base.is_buffer(name) or db_name(name) not in database_cells:
            continue
        for pin, net in pins.items():
            if pin_direction(cells, master, pin) != "output":
                continue
            by_structure.setdefault(base.signature(net, interned), (name, pin, net))
            value = base_simulation.value(net)
            if quiet <= bin(value).count("1") <= width - quiet:
                by_value.setdefault(value, (name, pin, net))

    # Collect the patched logic nets of the new cones that a released net may replace, and prove each pair
    targets = [patched_endpoints[key] for key in changed if patched_endpoints[key] is not None]
    targets += [patched_endpoints[key] for key in patched_endpoints if key[0] in added and patched_endpoints[key]]
    matches = {}
    seen = set()
    stack = list(targets)
    while stack:
        net = stack.pop()
        source = patched.source(net)
        if source[0] != "logic" or (source[1], source[2]) in seen:
            continue
        seen.add((source[1], source[2]))
        if patched.signature(net, interned) in by_structure:
            continue
        value = patched_simulation.value(net)
        if value in by_value:
            matches[(source[1], source[2])] = (net, by_value[value], False)
        elif value ^ patched_simulation.mask in by_value:
            matches[(source[1], source[2])] = (net, by_value[value ^ patched_simulation.mask], True)
        master, pins = patched.netlist.instances[source[1]]
        for pin, direction in cells[master].directions.items():
            if direction == "input" and pins.get(pin) is not None:
                stack.append(pins[pin])
    pairs = list(matches.items())
    unproven = prove([(net, match[2], inverted) for key, (net, match, inverted) in pairs],
                     patched, base, arguments.work, "reuse")
    reuse = {key: (match, inverted) for index, (key, (net, match, inverted)) in enumerate(pairs)
             if index not in unproven}
    inverted_count = len([key for key, (match, inverted) in reuse.items() if inverted])
    say(f"{len(reuse)} of {len(pairs)} patched nets matched by value proved equal to a released net "
        f"({inverted_count} of them to its complement)")

    # Patched logic that a late input port feeds is built afresh. A released net of the same function stands where
    # the released logic needed it: the released retire handshake gate (ret_ready with ret_valid) stands in the
    # scoreboard's north band, so that the changed retire-status cone, reusing it, took ret_ready 1.8 mm north and
    # back to the retire registers beside the port (8 endpoints missed setup by up to 0.521 ns, record e10). Each
    # changed endpoint gets a copy of its own, since a shared copy feeds registers on both sides of the die (the
    # retire tag in the north band, the retire status by the south ports) and stands far from some of them wherever
    # it goes (record e11). The import places each copy at the register that it feeds.
    fresh_ports = set(arguments.fresh_ports)
    for port in fresh_ports:
        if patched.netlist.ports.get(port) != "input":
            fail(f"--fresh-ports names {port}, which is no input port of the patched netlist")
    late = {}

    def is_late(net):
        source = patched.source(net)
        if source[0] == "port":
            return source[1] in fresh_ports
        if source[0] != "logic":
            return False
        key = (source[1], source[2])
        if key not in late:
            late[key] = False
            master, pins = patched.netlist.instances[source[1]]
            late[key] = any(is_late(pins.get(pin)) for pin, direction in cells[master].directions.items()
                            if direction == "input" and pins.get(pin) is not None)
        return late[key]

    fresh = set()

    # Build the new cones from the patched netlist, reusing released nets of the same structure or proved function
    lines = []
    created = {}
    new_nets = set()
    used_names = set(patched.netlist.instances) | set(base.netlist.instances)
    reused = set()
    inverters = {}
    inverter_master = arguments.inverter
    if inverter_master not in cells:
        fail(f"no inverter {inverter_master} in the Liberty files")
    inverter_input = [pin for pin, direction in cells[inverter_master].directions.items() if direction == "input"][0]
    inverter_output = list(cells[inverter_master].functions)[0]

    def source_of(net, scope=None):
        source = patched.source(net)
        if source[0] == "const":
            return ("const", source[1])
        if source[0] == "port":
            return ("port", source[1])
        if source[0] == "none":
            fail(f"net {net} of the patched netlist has no driver")
        if source[0] == "leaf":
            if source[1] not in base_registers and source[1] not in added:
                fail(f"unknown leaf {source[1]}/{source[2]}")
            return ("pin", db_name(source[1]), source[2])
        if fresh_ports and is_late(net):
            return ("net", db_name(build(source[1], source[2], scope)))
        signature = patched.signature(net, interned)
        if signature in by_structure:
            name, pin, base_net = by_structure[signature]
            reused.add((name, pin))
            return ("pin", db_name(name), pin)
        if (source[1], source[2]) in reuse:
            (name, pin, base_net), inverted = reuse[(source[1], source[2])]
            reused.add((name, pin))
            if not inverted:
                return ("pin", db_name(name), pin)
            if (name, pin) not in inverters:
                instance = f"eco_inverter_{len(inverters)}"
                net = f"{instance}_net"
                lines.append(quote("cell", instance, inverter_master))
                lines.append(quote("output", instance, inverter_output, net))
                lines.append(quote("input", instance, inverter_input, "pin", db_name(name), pin))
                inverters[(name, pin)] = net
                new_nets.add(net)
            return ("net", inverters[(name, pin)])
        return ("net", db_name(build(source[1], source[2])))

    def build(name, output, scope=None):
        if (name, scope) in created:
            return created[(name, scope)][output]
        master, pins = patched.netlist.instances[name]
        cell = cells[master]
        suffix = "" if scope is None else f"_late{scope}"
        instance = "eco_" + name + suffix
        outputs = {}
        for pin in sorted(cell.directions):
            if cell.directions[pin] == "output" and pins.get(pin) is not None:
                net = "eco_" + pins[pin] + suffix
                if net in used_names or net == instance:
                    net += "_net"
                outputs[pin] = net
        created[(name, scope)] = outputs
        if scope is not None:
            fresh.add(db_name(instance))
        inputs = []
        for pin in sorted(cell.directions):
            if cell.directions[pin] == "input":
                inputs.append((pin, source_of(pins.get(pin), scope)))
        lines.append(quote("cell", db_name(instance), master))
        for pin, net in outputs.items():
            lines.append(quote("output", db_name(instance), pin, db_name(net)))
            new_nets.add(net)
        for pin, source in inputs:
            lines.append(quote("input", db_name(instance), pin, *source))
        return outputs[output]

    # New flops, as scan flops
    for name in added:
        master, pins = patched.netlist.instances[name]
        if master not in scan_map:
            fail(f"new flop {name} has the master {master}, which has no scan twin")
        root = patched_clocks[(name, sorted(cells[master].clocks)[0])]
        lines.append(quote("flop", db_name(name), scan_map[master], db_name(root)))

    # Changed endpoints and the data pins of new flops
    for scope, key in enumerate(changed + sorted(key for key in patched_endpoints if key[0] in added)):
        source = source_of(patched_endpoints[key], scope) if patched_endpoints[key] is not None else ("open",)
        target = ("port", key[1]) if key[0] == "port" else ("pin", db_name(key[0]), key[1])
        lines.append(quote("endpoint", *target, reasons[key].replace(" ", "_"), *source))

    # Removed flops
    for name in removed:
        lines.append(quote("remove", db_name(name)))

    with open(arguments.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if arguments.fresh_cells:
        with open(arguments.fresh_cells, "w") as handle:
            for name in sorted(fresh):
                handle.write(name + "\n")

    # Summary for the report
    masters = {inverter_master: len(inverters)} if inverters else {}
    for name, scope in created:
        master = patched.netlist.instances[name][0]
        masters[master] = masters.get(master, 0) + 1
    groups = {}
    for key in kept:
        group = re.sub(r"\[\d+\]", "[]", key[0]) + "/" + key[1]
        groups[group] = groups.get(group, 0) + 1
    with open(arguments.summary, "w") as handle:
        handle.write(f"endpoints that differ in structure: {len(differing)}\n")
        handle.write(f"changed in function (simulation or proof): {len(changed)}\n")
        handle.write(f"restructured, proved equal and kept: {len(kept)}\n")
        handle.write(f"new flops: {len(added)}\nremoved flops: {len(removed)}\n")
        handle.write(f"released nets reused by structure or proved function: {len(reused)}\n")
        handle.write(f"patched nets proved equal to a released net: {len(reuse)} of {len(pairs)} tried, "
                     f"{inverted_count} of them to its complement behind a new inverter\n")
        handle.write(f"cells built afresh behind the late ports {' '.join(sorted(fresh_ports)) or '(none)'}, a copy "
                     f"for each endpoint: {len(fresh)}\n")
        handle.write("kept endpoints by register group:\n")
        for group, count in sorted(groups.items()):
            handle.write(f"{count:6d} {group}\n")
    say(f"{len(created) + len(inverters)} cells to create, {len(new_nets)} nets, {len(reused)} released nets reused; " +
        ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    if fresh_ports:
        say(f"{len(fresh)} cells behind the late ports {' '.join(sorted(fresh_ports))} built afresh, a copy for each "
            "endpoint")
    say(f"wrote {arguments.edits}")


if __name__ == "__main__":
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=main)
    worker.start()
    worker.join()
