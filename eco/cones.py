#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cones.py
# Changed logic cones between a routed and a new netlist
# ----------------------------------------------------------------------------

"""Finds the endpoints whose logic differs between the routed netlist and a
new synthesized netlist, and writes the cells and connections that bring
the new cones into the routed database.

Both netlists are simulated on the same random patterns, with registers,
latches, clock gates, macro outputs and input ports as free inputs of the
same name. An endpoint (a data pin of a register, latch, clock gate or
macro, or an output port) whose patterns differ has changed. Its new cone
is copied back from the endpoint until a net of the new netlist has the
patterns of a routed net, which then stands for it. Equal patterns do not
prove equal logic: the equivalence proofs on the result settle that.
"""

import argparse
import gzip
import hashlib
import re
import sys

# ============================================================================
# Liberty
# ============================================================================


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.state = None
        self.buses = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*);?', text):
            if match.group(1):
                kind, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, argument))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(argument, Cell(argument))
                    cell.inputs, cell.outputs, cell.clocks = [], {}, set()
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                    pin = {"name": argument, "kind": kind}
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    cell.sequential = True
                    cell.state = [name.strip() for name in argument.split(",")]
                elif cell is not None and kind in ("statetable", "clock_gating_integrated_cell"):
                    cell.sequential = True
                elif cell is not None and kind == "pin" and len(stack) == 4 and stack[-2][0] == "bus":
                    pass
            elif match.group(0) == "}":
                kind, argument = stack.pop()
                if cell is not None and kind in ("pin", "bus") and len(stack) == 2 and pin is not None:
                    direction = pin.get("direction")
                    if direction == "input":
                        cell.inputs.append(pin["name"])
                        if pin.get("clock") == "true":
                            cell.clocks.add(pin["name"])
                    elif direction == "output":
                        cell.outputs[pin["name"]] = pin.get("function")
                    if kind == "bus":
                        cell.buses[pin["name"]] = direction
                    pin = None
                elif kind == "cell":
                    cell = None
            else:
                key, value = match.group(3), match.group(4).strip().strip('"')
                if pin is not None and len(stack) == 3:
                    pin[key] = value
                elif cell is not None and len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell.sequential = True
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK", "ZERO"}, key=len, reverse=True)
    for name in names:
        if name not in inputs:
            raise ValueError(f"function {text!r} names {name}, which is no input")
    arguments = ", ".join(names)
    return names, eval(f"lambda MASK, ZERO, {arguments}: ({expression}) & MASK" if names
                       else f"lambda MASK, ZERO: ({expression}) & MASK")


# ============================================================================
# Netlists
# ============================================================================


TOKEN = re.compile(r"\\(\S+)\s|(\d+)'[bB]([01xXzZ_]+)|([A-Za-z_][\w$]*)(\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?|([{},])")


class Netlist:
    def __init__(self, path):
        self.ports_in, self.ports_out = [], []
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.statement(statement)

    @staticmethod
    def statements(body):
        # Escaped names may hold ';' only in theory: split on ';' outside them
        start = 0
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
            elif char == ";":
                yield body[start:index].strip()
                start = index + 1
            index += 1

    def bits(self, expression):
        found = []
        for match in TOKEN.finditer(expression + " "):
            escaped, width, value, name, index, first, last, mark = match.groups()
            if escaped:
                found.append(escaped)
            elif value:
                value = value.replace("_", "")
                found.extend(f"1'b{bit}" for bit in value.rjust(int(width), "0")[-int(width):])
            elif name:
                if index and last is None:
                    found.append(f"{name}[{first}]")
                elif index:
                    step = -1 if int(first) > int(last) else 1
                    found.extend(f"{name}[{bit}]" for bit in range(int(first), int(last) + step, step))
                elif name in self.ranges:
                    high, low = self.ranges[name]
                    step = -1 if high > low else 1
                    found.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                else:
                    found.append(name)
        return found

    def statement(self, statement):
        if not statement:
            return
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire"):
            rest = statement[len(head):].strip()
            span = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*", rest)
            if span:
                rest = rest[span.end():]
            for name in [part.strip() for part in rest.split(",") if part.strip()]:
                name = name.lstrip("\\").strip()
                if span:
                    high, low = int(span.group(1)), int(span.group(2))
                    self.ranges[name] = (high, low)
                    step = -1 if high > low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    bits = [name]
                if head == "input":
                    self.ports_in.extend(bits)
                elif head == "output":
                    self.ports_out.extend(bits)
            return
        if head == "assign":
            left, right = statement[len(head):].split("=", 1)
            for target, source in zip(self.bits(left), self.bits(right)):
                self.assigns.append((target, source))
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        master, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(", connections):
            depth, index = 1, pin.end()
            while depth:
                char = connections[index]
                if char == "\\":
                    while not connections[index].isspace():
                        index += 1
                    continue
                depth += {"(": 1, ")": -1}.get(char, 0)
                index += 1
            pins[pin.group(1)] = self.bits(connections[pin.end():index - 1])
        self.instances[name] = (master, pins)


# ============================================================================
# Simulation
# ============================================================================


def leaf_value(key, seed, width):
    digest = b""
    counter = 0
    while len(digest) * 8 < width:
        digest += hashlib.sha256(f"{seed}:{counter}:{key}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "little") & ((1 << width) - 1)


class Simulation:
    """Values of every net of one netlist on the random patterns."""

    def __init__(self, netlist, cells, held, seed, width):
        self.netlist = netlist
        self.cells = cells
        self.mask = (1 << width) - 1
        self.values = {"1'b0": 0, "1'b1": self.mask, "1'bx": 0, "1'bz": 0}
        self.driver = {}
        self.loads = {}
        self.kind = {}
        functions = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError(f"no Liberty for {master} ({name})")
            for pin, bits in pins.items():
                output = pin in cell.outputs or cell.buses.get(pin) == "output"
                for position, net in enumerate(bits):
                    bit = f"{pin}[{len(bits) - 1 - position}]" if len(bits) > 1 or pin in cell.buses else pin
                    if output:
                        self.driver[net] = (name, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
            if cell.sequential or not cell.outputs or cell.buses:
                self.kind[name] = "leaf"
            else:
                self.kind[name] = "logic"
        for target, source in netlist.assigns:
            self.driver[target] = ("=", source)
            self.loads.setdefault(source, []).append(("=", target))

        # Free inputs
        for port in netlist.ports_in:
            base = port.split("[")[0]
            self.values[port] = held.get(port, held.get(base, leaf_value("port:" + port, seed, width)))
            if port in held or base in held:
                self.values[port] = self.mask if held.get(port, held.get(base)) else 0
        for name, (master, pins) in netlist.instances.items():
            if self.kind[name] != "leaf":
                continue
            cell = cells[master]
            state = leaf_value("state:" + name, seed, width)
            for pin, bits in pins.items():
                if not (pin in cell.outputs or cell.buses.get(pin) == "output"):
                    continue
                function = cell.outputs.get(pin)
                for position, net in enumerate(bits):
                    if function and cell.state and function.strip() == cell.state[0]:
                        value = state
                    elif function and cell.state and len(cell.state) > 1 and function.strip() == cell.state[1]:
                        value = ~state & self.mask
                    else:
                        value = leaf_value(f"out:{name}:{pin}:{len(bits) - 1 - position}", seed, width)
                    self.values[net] = value

        # Logic in order of its inputs
        self.functions = {}
        for master in {master for master, _ in netlist.instances.values()}:
            cell = cells[master]
            if cell.sequential or cell.buses:
                continue
            for pin, text in cell.outputs.items():
                if text is None:
                    raise ValueError(f"{master}/{pin} has no function")
                functions[(master, pin)] = compile_function(text, cell.inputs)
        self.functions = functions
        sys.setrecursionlimit(100000)
        for net in list(self.driver):
            self.value(net)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "=":
                if pin in self.values:
                    self.values[current] = self.values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = self.netlist.instances[name]
            names, function = self.functions[(master, pin)]
            missing = [pins[input_pin][0] for input_pin in names if pins[input_pin][0] not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise ValueError("combinational loop")
                stack.extend(missing)
                continue
            self.values[current] = function(self.mask, 0, *[self.values[pins[input_pin][0]] for input_pin in names])
            stack.pop()
        return self.values[net]


# ============================================================================
# Comparison and patch
# ============================================================================


def endpoints(netlist, cells):
    """Data pins of leaf instances and output ports, as (instance, pin bit) -> net."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if not (cell.sequential or cell.buses or not cell.outputs):
            continue
        for pin, bits in pins.items():
            if pin in cell.outputs or cell.buses.get(pin) == "output" or pin in cell.clocks:
                continue
            for position, net in enumerate(bits):
                bit = f"{pin}[{len(bits) - 1 - position}]" if len(bits) > 1 or pin in cell.buses else pin
                found[(name, bit)] = net
    for port in netlist.ports_out:
        found[("port", port)] = port
    return found


def balanced(value, width):
    ones = bin(value).count("1")
    return width // 64 <= ones <= width - width // 64


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="new synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--skip", nargs="*", default=[], help="endpoint patterns that only the routed netlist has")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--edits", required=True, help="edit list for the layout script")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)

    routed = Netlist(arguments.routed)
    new = Netlist(arguments.new)
    width = arguments.patterns
    routed_sim = Simulation(routed, cells, held, arguments.seed, width)
    new_sim = Simulation(new, cells, held, arguments.seed, width)

    # Endpoints
    routed_ends = endpoints(routed, cells)
    new_ends = endpoints(new, cells)
    missing = [end for end in new_ends if end not in routed_ends]
    if missing:
        raise SystemExit(f"error: {len(missing)} endpoints of the new netlist are not in the routed one, "
                         f"first {missing[:5]}")
    changed = sorted(end for end, net in new_ends.items()
                     if new_sim.value(net) != routed_sim.value(routed_ends[end]))
    if any(end[0] == "port" for end in changed):
        raise SystemExit(f"error: output ports changed, which this patch does not handle: "
                         f"{[end for end in changed if end[0] == 'port'][:5]}")

    # Routed nets by their patterns, the one nearest its source first
    by_value = {}
    for net in routed_sim.driver:
        value = routed_sim.values.get(net)
        if value is None or not balanced(value, width):
            continue
        current = by_value.get(value)
        if current is None or depth_of(routed, routed_sim, net) < depth_of(routed, routed_sim, current):
            by_value[value] = net
    for port in routed.ports_in:
        value = routed_sim.values[port]
        if balanced(value, width):
            by_value.setdefault(value, port)

    # New cones
    created = {}
    new_nets = {}
    lines = []
    reused = set()

    def realize(net):
        value = new_sim.value(net)
        if value in by_value:
            reused.add(by_value[value])
            return by_value[value]
        if net in new_nets:
            return new_nets[net]
        driver = new_sim.driver.get(net)
        if net.startswith("1'b") or driver is None:
            raise SystemExit(f"error: net {net} of the new netlist is constant or undriven and has no routed twin")
        name, pin = driver
        if name == "=":
            return realize(pin)
        master, pins = new.instances[name]
        if new_sim.kind[name] != "logic":
            raise SystemExit(f"error: {name} ({master}) drives {net}, which has no routed twin")
        if name not in created:
            created[name] = f"{arguments.prefix}{len(created)}"
            lines.append(f"inst {created[name]} {master}")
            for output_pin, bits in pins.items():
                if output_pin in cells[master].outputs:
                    new_nets[bits[0]] = f"{arguments.prefix}net_{len(new_nets)}"
                    lines.append(f"net {new_nets[bits[0]]}")
                    lines.append(f"conn {created[name]} {output_pin} {new_nets[bits[0]]}")
            for input_pin in cells[master].inputs:
                lines.append(f"conn {created[name]} {input_pin} {realize(pins[input_pin][0])}")
        return new_nets[net]

    moves = []
    for end in changed:
        target = realize(new_ends[end])
        moves.append(f"move {end[0]} {end[1]} {target}")
    lines.extend(moves)

    with open(arguments.edits, "w") as stream:
        stream.write("# Edit list written by eco/cones.py\n")
        stream.write("\n".join(lines) + "\n")

    with open(arguments.report, "w") as stream:
        stream.write(f"{'patterns':<28} {width:>8}\n")
        stream.write(f"{'routed_endpoints':<28} {len(routed_ends):>8}\n")
        stream.write(f"{'new_endpoints':<28} {len(new_ends):>8}\n")
        stream.write(f"{'changed_endpoints':<28} {len(changed):>8}\n")
        stream.write(f"{'cells_copied':<28} {len(created):>8}\n")
        stream.write(f"{'routed_nets_reused':<28} {len(reused):>8}\n")
        groups = {}
        for name, pin in changed:
            groups.setdefault(re.sub(r"\[\d+\]", "[*]", f"{name}/{pin}"), []).append(pin)
        stream.write("changed endpoint groups\n")
        for group, pins in sorted(groups.items()):
            stream.write(f"  {group:<70} {len(pins):>4}\n")
        masters = {}
        for name in created:
            master = new.instances[name][0]
            masters[master] = masters.get(master, 0) + 1
        stream.write("copied cells by master\n")
        for master, count in sorted(masters.items(), key=lambda item: -item[1]):
            stream.write(f"  {master:<40} {count:>5}\n")


DEPTH = {}


def depth_of(netlist, simulation, net):
    """Buffers and inverters between a net and the gate that forms it."""
    if net in DEPTH:
        return DEPTH[net]
    depth = 0
    current = net
    while True:
        driver = simulation.driver.get(current)
        if driver is None or driver[0] == "=":
            break
        master, pins = netlist.instances[driver[0]]
        if not re.match(r"(BUF|HB|INV|CKINV)", master) or "A" not in pins:
            break
        current = pins["A"][0]
        depth += 1
    DEPTH[net] = depth
    return depth


if __name__ == "__main__":
    main()
