#!/usr/bin/env python3
"""Simulation copies of a flat gate-level netlist."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SEQUENTIAL = re.compile(r"^sg13g2_(sdf|df|dl)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(" + IDENTIFIER + r")\s*\(")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|supply0|supply1|tri)\b")
KEYWORDS = {"module", "endmodule"}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}
SHIFT_PINS = ("SCD", "SCE", "CLK", "RESET_B")


class NetlistError(Exception):
    pass


def normalize(name):
    name = name.strip()
    if name.startswith("\\"):
        match = re.match(r"^(\\\S+)\s*(\[\s*\d+\s*\])?", name)
        return match.group(1) + re.sub(r"\s+", "", match.group(2) or "")
    return re.sub(r"\s+", "", name)


def split_statements(text):
    """Split the module body at semicolons, keeping escaped names whole."""
    statements = []
    current = []
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
        index += 1
    if "".join(current).strip():
        statements.append("".join(current))
    return statements


def pin_connections(body):
    """Return (pin, expression, start, end) of each connection in a named port list."""
    pairs = []
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            break
        depth = 1
        index = match.end()
        start = index
        while index < len(body) and depth > 0:
            character = body[index]
            if character == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        if depth != 0:
            raise NetlistError("unbalanced parentheses in port list near " + body[match.start():match.start() + 80])
        pairs.append((normalize(match.group(1)), body[start:index - 1].strip(), start, index - 1))
        position = index
    return pairs


def bit_nets(expression):
    """Return the nets of a connection, one entry for a scalar, none for an open pin."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [normalize(part) for part in inner.split(",") if part.strip()]
    return [normalize(expression)]


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not match:
            raise NetlistError("module %s not found in %s" % (top, path))
        end = text.find("endmodule", match.end())
        if end < 0:
            raise NetlistError("module %s has no endmodule" % top)
        body = text[match.end():end]
        header_end = body.find(";")
        self.header = "module " + top + body[:header_end + 1]
        self.statements = []
        self.cells = {}
        self.pins = {}
        self.connections = {}
        self.pins_on = {}
        self.aliases = {}
        self.ports = {"input": set(), "output": set()}
        for statement in split_statements(body[header_end + 1:]):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                self.read_declaration(declaration.group(1), statement)
                self.statements.append((None, statement))
                continue
            assignment = ASSIGN.match(statement)
            if assignment:
                self.union(normalize(assignment.group(1)), normalize(assignment.group(2)))
                self.statements.append((None, statement))
                continue
            instance = INSTANCE.match(statement)
            if not instance or instance.group(1) in KEYWORDS:
                raise NetlistError("cannot parse statement: " + statement[:120])
            name = normalize(instance.group(2))
            self.cells[name] = instance.group(1)
            self.pins[name] = {}
            self.connections[name] = {}
            for pin, expression, _, _ in pin_connections(instance.group(3)):
                self.pins[name][pin] = bit_nets(expression)
                self.connections[name][pin] = expression + " "
            self.statements.append((name, statement))
        self.build_index()

    def read_declaration(self, kind, statement):
        if kind not in ("input", "output"):
            return
        rest = statement[len(kind):].strip()
        width = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
        if width:
            rest = rest[width.end():]
        for name in rest.split(","):
            name = normalize(name)
            if not name:
                continue
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[kind].add("%s[%d]" % (name, bit))
            else:
                self.ports[kind].add(name)

    def find(self, net):
        root = net
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        while self.aliases.get(net, net) != root:
            following = self.aliases[net]
            self.aliases[net] = root
            net = following
        return root

    def union(self, first, second):
        first_root = self.find(first)
        second_root = self.find(second)
        if first_root != second_root:
            self.aliases[second_root] = first_root

    def build_index(self):
        for name, pins in self.pins.items():
            for pin, nets in pins.items():
                for net in nets:
                    self.pins_on.setdefault(self.find(net), []).append((name, pin))
        self.output_port_of = {}
        for port in self.ports["output"]:
            self.output_port_of.setdefault(self.find(port), []).append(port)

    def net_of(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        return self.find(nets[0]) if len(nets) == 1 else None


def shift_cone(netlist):
    """Return the cells that the shift path depends on, stopping at the scan flops' D pins."""
    drivers = {}
    for instance, pins in netlist.pins.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[netlist.find(net)] = instance
    kept = set()
    pending = [netlist.find(port) for port in netlist.ports["output"] if port.startswith("scan_out[")]
    for instance, cell in netlist.cells.items():
        if SCAN_FLOP.match(cell):
            kept.add(instance)
            pending.extend(netlist.find(net) for pin in SHIFT_PINS for net in netlist.pins[instance].get(pin, []))
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        instance = drivers.get(net)
        if instance is None or instance in kept:
            continue
        kept.add(instance)
        for pin, nets in netlist.pins[instance].items():
            if pin not in OUTPUT_PINS:
                pending.extend(netlist.find(input_net) for input_net in nets)
    return kept


def write_copy(netlist, path, kept=None, clock_to_q=None, rewire=None):
    """Write a simulation copy, optionally with only the kept cells and a delay on each sequential cell's outputs.

    A scan flop in a cone keeps its D pin open. Icarus evaluates the kit's flop primitives in the same time step as
    the clock buffers, so a flop behind a deeper clock tree would sample a Q that changed on the same edge. The
    delay moves every Q after the last clock buffer of that edge. Rewire maps (instance, pin) to a new connection,
    for test cases that break the netlist.
    """
    body = []
    wires = []
    assignments = []
    for name, statement in netlist.statements:
        if name is None:
            body.append(" " + statement + " ;\n")
            continue
        if kept is not None and name not in kept:
            continue
        cell = netlist.cells[name]
        instance = INSTANCE.match(statement)
        connections = instance.group(3)
        for pin, expression, start, end in reversed(pin_connections(connections)):
            if rewire and (name, pin) in rewire:
                expression = rewire[(name, pin)]
                connections = connections[:start] + expression + connections[end:]
                end = start + len(expression)
            if kept is not None and pin == "D" and SCAN_FLOP.match(cell):
                connections = connections[:start] + connections[end:]
            elif clock_to_q and pin in ("Q", "Q_N") and SEQUENTIAL.match(cell) and expression:
                if len(bit_nets(expression)) != 1:
                    raise NetlistError("%s pin %s connects to %s" % (name, pin, expression))
                undelayed = "clock_to_q_%d" % (len(wires) + 1)
                connections = connections[:start] + undelayed + connections[end:]
                wires.append(" wire %s ;\n" % undelayed)
                assignments.append(" assign #(%s) %s = %s ;\n" % (clock_to_q, expression, undelayed))
        statement = statement[:instance.start(3)] + connections + statement[instance.end(3):]
        body.append(" " + statement + " ;\n")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write(netlist.header + "\n")
        handle.writelines(wires)
        handle.writelines(body)
        handle.writelines(assignments)
        handle.write("endmodule\n")
    return len(wires)


def main():
    parser = argparse.ArgumentParser(description="Write a simulation copy of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="salina_rb6")
    parser.add_argument("--clock-to-q", help="delay in ns between each sequential cell's output pin and its net")
    arguments = parser.parse_args()

    print("netlist: reading %s" % arguments.netlist, flush=True)
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        delayed = write_copy(netlist, arguments.output, clock_to_q=arguments.clock_to_q)
    except (OSError, NetlistError) as error:
        print("netlist: FAIL %s" % error)
        return 1
    counts = {}
    for cell in netlist.cells.values():
        counts[cell] = counts.get(cell, 0) + 1
    sequential = sum(count for cell, count in counts.items() if SEQUENTIAL.match(cell))
    print("netlist: %d cells, %d sequential, %d outputs delayed by %s ns, written to %s"
          % (len(netlist.cells), sequential, delayed, arguments.clock_to_q or "0", arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
