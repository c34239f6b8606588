#!/usr/bin/env python3
# =====================================================================
# reset_reach.py   reach of the core reset in a gate netlist
# =====================================================================

import argparse
import re
import sys
from collections import defaultdict


class Unreadable(Exception):
    pass


# =====================================================================
# Liberty
# =====================================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){};,:"]+|[(){};,:]|\n')


def liberty_groups(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def skip_lines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def body():
        nonlocal position
        attributes = {}
        groups = []
        while True:
            skip_lines()
            if position >= len(tokens) or tokens[position] == "}":
                return attributes, groups
            name = tokens[position]
            position += 1
            skip_lines()
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                # simple attribute, to a semicolon or the line end
                position += 1
                parts = []
                while position < len(tokens) and tokens[position] not in (";", "}", "\n"):
                    parts.append(value(tokens[position]))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(parts)
            elif following == "(":
                position += 1
                arguments = [""]
                while position < len(tokens) and tokens[position] != ")":
                    token = tokens[position]
                    if token == ",":
                        arguments.append("")
                    elif token != "\n":
                        arguments[-1] += value(token)
                    position += 1
                position += 1
                arguments = [argument for argument in arguments if argument]
                skip_lines()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group_attributes, group_groups = body()
                    if position >= len(tokens):
                        raise Unreadable(f"{path}: group {name} is not closed")
                    position += 1
                    groups.append((name, arguments, group_attributes, group_groups))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, arguments)
            else:
                raise Unreadable(f"{path}: cannot read Liberty at {name!r} {following!r}")

    _, groups = body()
    if position < len(tokens):
        raise Unreadable(f"{path}: unbalanced braces")
    return groups


# Boolean functions of Liberty: ! and ' invert, * & and juxtaposition are
# AND, + | are OR, ^ is XOR.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise Unreadable(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def conjunction():
        node = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        token = peek()
        if token == "!":
            take()
            node = ("not", unary())
        elif token == "(":
            take()
            node = disjunction()
            if take() != ")":
                raise Unreadable(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif token is not None and token not in ("*", "&", "+", "|", "^", ")", "'"):
            node = ("pin", take())
        else:
            raise Unreadable(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = disjunction()
    if index != len(tokens):
        raise Unreadable(f"cannot read function {text!r}")
    return tree


def function_pins(tree, pins=None):
    pins = set() if pins is None else pins
    if tree[0] == "pin":
        pins.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_pins(child, pins)
    return pins


def evaluate_function(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate_function(tree[1], values, mask) ^ mask
    left = evaluate_function(tree[1], values, mask)
    right = evaluate_function(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def patterns(count):
    # every assignment of count variables, one bit each
    total = 1 << count
    result = []
    for variable in range(count):
        width = 1 << variable
        pattern = ((1 << width) - 1) << width
        length = width * 2
        while length < total:
            pattern |= pattern << length
            length *= 2
        result.append(pattern)
    return result, (1 << total) - 1


def live_pins(tree, constants):
    # pins that still matter once the constants are set
    pins = sorted(function_pins(tree) - set(constants))
    if len(pins) > 12:
        raise Unreadable(f"function with {len(pins)} inputs")
    values, mask = patterns(len(pins))
    environment = dict(zip(pins, values))
    for pin, constant in constants.items():
        environment[pin] = mask if constant else 0
    whole = evaluate_function(tree, environment, mask)
    live = []
    for index, pin in enumerate(pins):
        low = dict(environment, **{pin: 0})
        high = dict(environment, **{pin: mask})
        if evaluate_function(tree, low, mask) != evaluate_function(tree, high, mask):
            live.append(pin)
    constant = None
    if whole == 0:
        constant = 0
    elif whole == mask:
        constant = 1
    return live, constant


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.problem = None
        self.pins = {}
        self.buses = {}
        self.outputs = {}
        self.clock_pins = set()
        self.state = None
        self.gate = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        groups = liberty_groups(text, path)
        libraries = [group for group in groups if group[0] == "library"]
        if not libraries:
            raise Unreadable(f"{path}: no library group")
        for _, _, _, library_groups in libraries:
            types = {}
            for name, arguments, attributes, _ in library_groups:
                if name == "type" and arguments:
                    types[arguments[0]] = attributes
            for name, arguments, attributes, cell_groups in library_groups:
                if name == "cell" and arguments:
                    cells[arguments[0]] = build_cell(arguments[0], attributes, cell_groups, types)
    return cells


def build_cell(name, attributes, groups, types):
    cell = Cell(name)
    types = dict(types)
    for group_name, arguments, group_attributes, _ in groups:
        if group_name == "type" and arguments:
            types[arguments[0]] = group_attributes

    def add_pin(pin, pin_attributes, direction):
        direction = pin_attributes.get("direction", direction)
        if direction == "internal":
            return
        cell.pins[pin] = direction
        if pin_attributes.get("clock", "false") == "true":
            cell.clock_pins.add(pin)
        if "three_state" in pin_attributes:
            cell.problem = f"three-state output {pin}"
        if "function" in pin_attributes and direction in ("output", "inout"):
            cell.outputs[pin] = parse_function(pin_attributes["function"])
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin_attributes.get(role, "false") == "true":
                cell.gate = cell.gate or {}
                cell.gate.setdefault(role, []).append(pin)

    sequential = []
    for group_name, arguments, group_attributes, member_groups in groups:
        if group_name == "pin":
            for pin in arguments:
                add_pin(pin, group_attributes, None)
        elif group_name in ("bus", "bundle"):
            bus = arguments[0]
            direction = group_attributes.get("direction")
            if group_name == "bus":
                bus_type = types.get(group_attributes.get("bus_type"))
                if bus_type is None or "bit_from" not in bus_type or "bit_to" not in bus_type:
                    raise Unreadable(f"cell {name}: bus {bus} has no readable bus type")
                first = int(bus_type["bit_from"])
                last = int(bus_type["bit_to"])
                step = -1 if first > last else 1
                bits = [f"{bus}[{index}]" for index in range(first, last + step, step)]
            else:
                bits = group_attributes.get("members", [])
            cell.buses[bus] = bits
            for bit in bits:
                add_pin(bit, group_attributes, direction)
            for member_name, member_arguments, member_attributes, _ in member_groups:
                if member_name == "pin":
                    for pin in member_arguments:
                        if pin in cell.pins:
                            add_pin(pin, member_attributes, direction)
        elif group_name in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
            sequential.append((group_name, arguments, group_attributes))

    if attributes.get("clock_gating_integrated_cell"):
        roles = cell.gate or {}
        if not all(len(roles.get(role, [])) == 1 for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin")):
            cell.problem = "clock gate without one clock, enable and output pin"
        cell.kind = "gate"
        return cell

    states = [group for group in sequential if group[0] in ("ff", "latch")]
    if any(group[0] in ("ff_bank", "latch_bank", "statetable") for group in sequential) or len(states) > 1:
        cell.kind = "register"
        cell.problem = cell.problem or "sequential model other than one ff or latch group"
        return cell
    if states:
        group_name, arguments, group_attributes = states[0]
        cell.kind = "register"
        clock = group_attributes.get("clocked_on" if group_name == "ff" else "enable")
        data = group_attributes.get("next_state" if group_name == "ff" else "data_in")
        if clock is None or data is None:
            cell.problem = f"{group_name} group without clock or data"
            return cell
        state_names = arguments[:2]
        cell.state = {
            "names": state_names,
            "clock": parse_function(clock),
            "data": parse_function(data),
            "clear": parse_function(group_attributes["clear"]) if "clear" in group_attributes else None,
            "preset": parse_function(group_attributes["preset"]) if "preset" in group_attributes else None,
        }
        return cell
    if cell.outputs and all(pin in cell.outputs for pin, direction in cell.pins.items() if direction == "output"):
        cell.kind = "logic"
        for tree in cell.outputs.values():
            unknown = function_pins(tree) - set(cell.pins)
            if unknown:
                cell.problem = f"function names {sorted(unknown)} that are no input pins"
        return cell
    cell.kind = "macro"
    return cell


# =====================================================================
# Netlist
# =====================================================================

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")


class Instance:
    def __init__(self, name, cell, line):
        self.name = name
        self.cell = cell
        self.line = line
        self.connections = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.port_direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def constant_bits(token):
    match = re.fullmatch(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
    width = int(match.group(1))
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise Unreadable(f"constant {token} holds x or z")
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        position = 0
        while position < len(line):
            if line[position].isspace():
                position += 1
                continue
            match = NETLIST_TOKEN.match(line, position)
            if not match:
                raise Unreadable(f"{path}:{number}: cannot read {line.strip()!r}")
            tokens.append((match.group(0), number))
            position = match.end()

    netlist = Netlist()
    index = 0

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def line():
        return tokens[min(index, len(tokens) - 1)][1] if tokens else 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise Unreadable(f"{path}: unexpected end")
        token = tokens[index][0]
        if expected is not None and token != expected:
            raise Unreadable(f"{path}:{tokens[index][1]}: expected {expected!r}, found {token!r}")
        index += 1
        return token

    def identifier():
        token = take()
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
            raise Unreadable(f"{path}:{line()}: expected a name, found {token!r}")
        return token

    def bits_of(name):
        if name not in netlist.ranges:
            return [name]
        first, last = netlist.ranges[name]
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def expression():
        token = peek()
        if token == "{":
            take("{")
            if re.fullmatch(r"\d+", peek() or "") and tokens[index + 1][0] == "{":
                count = int(take())
                take("{")
                inner = expression_list("}")
                take("}")
                take("}")
                return inner * count
            parts = expression_list("}")
            take("}")
            return parts
        if token is not None and re.fullmatch(r"\d+'.*", token):
            return constant_bits(take())
        name = identifier()
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high > low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return bits_of(name)

    def expression_list(closing):
        parts = []
        while True:
            parts.extend(expression())
            if peek() == ",":
                take(",")
                continue
            if peek() == closing:
                return parts
            raise Unreadable(f"{path}:{line()}: cannot read near {peek()!r}")

    def declaration(kind):
        take(kind)
        if peek() in ("wire", "reg"):
            take()
        bounds = None
        if peek() == "[":
            take("[")
            first = int(take())
            take(":")
            last = int(take())
            take("]")
            bounds = (first, last)
        while True:
            name = identifier()
            if bounds:
                netlist.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                netlist.port_direction[name] = kind
            if peek() == ",":
                take(",")
                continue
            take(";")
            return

    if take() != "module":
        raise Unreadable(f"{path}: no module")
    netlist.module = identifier()
    if peek() == "(":
        take("(")
        while peek() != ")":
            take()
        take(")")
    take(";")

    while True:
        token = peek()
        if token is None:
            raise Unreadable(f"{path}: no endmodule")
        if token == "endmodule":
            take()
            break
        if token in ("input", "output", "inout", "wire"):
            declaration(token)
        elif token == "assign":
            take("assign")
            number = line()
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise Unreadable(f"{path}:{number}: assign of {len(right)} bits to {len(left)}")
            netlist.assigns.extend(zip(left, right))
        elif token in ("parameter", "localparam", "specify", "generate", "always", "initial", "reg"):
            raise Unreadable(f"{path}:{line()}: {token} is not part of a gate netlist")
        else:
            number = line()
            cell = identifier()
            if peek() == "#":
                raise Unreadable(f"{path}:{number}: parameters on instance of {cell}")
            name = identifier()
            instance = Instance(name, cell, number)
            take("(")
            while peek() != ")":
                take(".")
                pin = identifier()
                take("(")
                instance.connections[pin] = [] if peek() == ")" else expression_list(")")
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances.append(instance)

    if peek() is not None:
        raise Unreadable(f"{path}:{line()}: more than one module, the check reads a flat netlist")
    for port, direction in netlist.port_direction.items():
        for bit in bits_of(port):
            netlist.ports[bit] = direction
    return netlist


# =====================================================================
# Design graph
# =====================================================================

class Design:
    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.problems = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.constant = {}
        self.alias = {}
        self.instances = {}
        self.pin_net = {}
        self.live = {}
        self.async_pins = {}
        self.data_pins = {}
        self.clock_pin = {}
        self.domain = {}
        self.gates_on_clock = {}
        self.build(constants)

    # net naming
    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def build(self, constants):
        netlist = self.netlist
        for left, right in netlist.assigns:
            self.alias[left] = right

        for name in constants:
            if name not in netlist.ports or netlist.ports[name] != "input":
                self.problems.append(f"constant port {name} is no input of {netlist.module}")

        for net, direction in netlist.ports.items():
            if direction in ("input", "inout"):
                self.driver[net] = ("port", net)

        for instance in netlist.instances:
            cell = self.cells.get(instance.cell)
            if cell is None:
                self.problems.append(f"{instance.name} (line {instance.line}) is a {instance.cell}, which no Liberty file describes")
                continue
            if cell.problem:
                self.problems.append(f"{instance.name} is a {instance.cell}, which the check cannot classify: {cell.problem}")
                continue
            self.instances[instance.name] = instance
            for pin, nets in instance.connections.items():
                bits = cell.buses.get(pin, [pin])
                if pin not in cell.buses and pin not in cell.pins:
                    self.problems.append(f"{instance.name}: {instance.cell} has no pin {pin}")
                    continue
                if not nets:
                    continue
                if len(nets) != len(bits):
                    self.problems.append(f"{instance.name}: {len(nets)} nets on pin {pin} of {len(bits)} bits")
                    continue
                for bit, net in zip(bits, nets):
                    net = self.resolve(net)
                    self.pin_net[(instance.name, bit)] = net
                    direction = cell.pins.get(bit)
                    if direction == "output":
                        if net in self.driver:
                            self.problems.append(f"net {net} has two drivers ({instance.name}/{bit})")
                        self.driver[net] = ("pin", instance.name, bit)
                    elif direction == "input":
                        self.loads[net].append((instance.name, bit))
                    else:
                        self.problems.append(f"{instance.name}/{bit} has direction {direction}")

        for (instance_name, pin), net in list(self.pin_net.items()):
            if net.startswith("1'b"):
                self.constant[net] = int(net[-1])
            elif net not in self.driver and self.cells[self.instances[instance_name].cell].pins.get(pin) == "input":
                self.problems.append(f"{instance_name}/{pin} is on net {net}, which nothing drives")
        for net, direction in netlist.ports.items():
            if direction == "output":
                net = self.resolve(net)
                if net.startswith("1'b"):
                    self.constant[net] = int(net[-1])
                elif net not in self.driver:
                    self.problems.append(f"output {net} is driven by nothing")
        for name, value in constants.items():
            self.constant[name] = value

        self.propagate_constants()
        self.classify_registers()

    def cell_of(self, instance_name):
        return self.cells[self.instances[instance_name].cell]

    def input_constants(self, instance_name, pins):
        constants = {}
        for pin in pins:
            net = self.pin_net.get((instance_name, pin))
            if net is not None and net in self.constant:
                constants[pin] = self.constant[net]
        return constants

    def propagate_constants(self):
        logic = [name for name, instance in self.instances.items() if self.cell_of(name).kind == "logic"]
        pending = list(logic)
        queued = set(pending)
        while pending:
            name = pending.pop()
            queued.discard(name)
            cell = self.cell_of(name)
            for output, tree in cell.outputs.items():
                net = self.pin_net.get((name, output))
                if net is None or net in self.constant:
                    continue
                pins = function_pins(tree)
                missing = [pin for pin in pins if (name, pin) not in self.pin_net]
                if missing:
                    self.problems.append(f"{name}: input {missing[0]} is not connected")
                    continue
                _, value = live_pins(tree, self.input_constants(name, pins))
                if value is not None:
                    self.constant[net] = value
                    for load, _ in self.loads[net]:
                        if self.cell_of(load).kind == "logic" and load not in queued:
                            pending.append(load)
                            queued.add(load)
        for name in logic:
            cell = self.cell_of(name)
            for output, tree in cell.outputs.items():
                pins = function_pins(tree)
                if all((name, pin) in self.pin_net for pin in pins):
                    self.live[(name, output)] = live_pins(tree, self.input_constants(name, pins))[0]

    def classify_registers(self):
        for name, instance in self.instances.items():
            cell = self.cell_of(name)
            if cell.kind == "register":
                state = cell.state
                pins = set(function_pins(state["data"])) | function_pins(state["clock"])
                for key in ("clear", "preset"):
                    if state[key] is not None:
                        pins |= function_pins(state[key])
                missing = [pin for pin in pins if (name, pin) not in self.pin_net]
                if missing:
                    self.problems.append(f"{name}: input {missing[0]} is not connected")
                    continue
                self.data_pins[name] = live_pins(state["data"], self.input_constants(name, pins))[0]
                clock_live, _ = live_pins(state["clock"], self.input_constants(name, pins))
                if len(clock_live) != 1:
                    self.problems.append(f"{name}: clock function leaves {len(clock_live)} live pins")
                    continue
                self.clock_pin[name] = clock_live[0]
                asynchronous = []
                for key in ("clear", "preset"):
                    if state[key] is None:
                        continue
                    live, value = live_pins(state[key], self.input_constants(name, pins))
                    if value == 1:
                        self.problems.append(f"{name}: {key} is held active")
                    asynchronous.extend(live)
                self.async_pins[name] = asynchronous
            elif cell.kind == "gate":
                enable = cell.gate["clock_gate_enable_pin"][0]
                tests = cell.gate.get("clock_gate_test_pin", [])
                constants = self.input_constants(name, [enable] + tests)
                live = [pin for pin in [enable] + tests if pin not in constants]
                if any(constants.get(pin) == 1 for pin in [enable] + tests):
                    live = []
                self.data_pins[name] = live
                self.clock_pin[name] = cell.gate["clock_gate_clock_pin"][0]
                self.async_pins[name] = []

        for name in list(self.clock_pin):
            if self.cell_of(name).kind != "register":
                continue
            self.trace_clock(name)
        for name, instance in self.instances.items():
            cell = self.cell_of(name)
            if cell.kind == "macro":
                for pin in cell.clock_pins:
                    net = self.pin_net.get((name, pin))
                    if net is not None and net not in self.constant:
                        self.clock_pin[name] = pin
                        self.trace_clock(name)

    def trace_clock(self, name):
        net = self.pin_net[(name, self.clock_pin[name])]
        gates = []
        seen = set()
        while True:
            if net in seen or net in self.constant:
                self.problems.append(f"{name}: clock is constant or loops")
                return
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                self.problems.append(f"{name}: clock net {net} has no driver")
                return
            if driver[0] == "port":
                self.domain[name] = driver[1]
                self.gates_on_clock[name] = gates
                return
            _, source, pin = driver
            kind = self.cell_of(source).kind
            if kind == "gate":
                gates.append(source)
                net = self.pin_net[(source, self.clock_pin[source])]
            elif kind == "logic" and len(self.live.get((source, pin), [])) == 1:
                net = self.pin_net[(source, self.live[(source, pin)][0])]
            else:
                self.problems.append(f"{name}: clock comes from {source}/{pin}, which is no clock port, buffer or clock gate")
                return

    # start points
    def source_of(self, net):
        # start point, or None for a logic output
        driver = self.driver.get(net)
        if driver is None:
            return ("none", net)
        if driver[0] == "port":
            return ("port", net)
        _, instance, pin = driver
        kind = self.cell_of(instance).kind
        if kind == "logic":
            return None
        return (kind, instance, pin)

    def cone(self, nets):
        # combinational fan-in
        starts = set()
        visited = set()
        stack = [net for net in nets if net not in self.constant]
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            source = self.source_of(net)
            if source is not None:
                starts.add(source)
                continue
            _, instance, pin = self.driver[net]
            for input_pin in self.live[(instance, pin)]:
                input_net = self.pin_net[(instance, input_pin)]
                if input_net not in self.constant:
                    stack.append(input_net)
        return starts, visited

    def register_inputs(self, name, include_async=False):
        # data pins and the enables of the clock gates before them
        nets = [self.pin_net[(name, pin)] for pin in self.data_pins.get(name, [])]
        for gate in self.gates_on_clock.get(name, []):
            nets += [self.pin_net[(gate, pin)] for pin in self.data_pins[gate]]
        if include_async:
            nets += [self.pin_net[(name, pin)] for pin in self.async_pins.get(name, [])]
        return [net for net in nets if net not in self.constant]

    def macro_inputs(self, name):
        cell = self.cell_of(name)
        nets = [self.pin_net.get((name, pin)) for pin, direction in cell.pins.items() if direction == "input"]
        return [net for net in nets if net is not None and net not in self.constant]

    def async_nets(self, name):
        return [self.pin_net[(name, pin)] for pin in self.async_pins.get(name, [])
                if self.pin_net[(name, pin)] not in self.constant]

    def fanout_sinks(self, net):
        sinks = set()
        visited = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if self.netlist.ports.get(net) == "output":
                sinks.add(("port", net))
            for instance, pin in self.loads[net]:
                cell = self.cell_of(instance)
                if cell.kind == "logic":
                    for output in cell.outputs:
                        if pin in self.live.get((instance, output), []):
                            stack.append(self.pin_net[(instance, output)])
                else:
                    sinks.add((cell.kind, instance, pin))
        return sinks


def register_name(instance):
    return instance.split("$")[0]


def source_name(source):
    if source[0] in ("port", "none"):
        return source[1]
    if source[0] == "register":
        return register_name(source[1])
    return f"{source[1]}/{source[2]}"


# =====================================================================
# Reach of the resets
# =====================================================================

class Reach:
    def __init__(self, design):
        self.design = design
        self.reset_nets = set()
        for name in design.async_pins:
            _, visited = design.cone(design.async_nets(name))
            self.reset_nets |= visited
        self.strict_memo = {}

    def strict(self, nets):
        # ports reaching nets through anything, synchronizers included
        design = self.design
        key = tuple(sorted(nets))
        if key in self.strict_memo:
            return self.strict_memo[key]
        ports = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            starts, _ = design.cone([net])
            for source in starts:
                if source in seen:
                    continue
                seen.add(source)
                if source[0] == "port":
                    ports.add(source[1])
                elif source[0] in ("register", "gate"):
                    stack.extend(design.register_inputs(source[1], include_async=True))
                elif source[0] == "macro":
                    stack.extend(design.macro_inputs(source[1]))
                else:
                    ports.add(source_name(source))
        result = frozenset(ports)
        self.strict_memo[key] = result
        return result

    def asynchronous_to(self, name, domain):
        # A clear or set that passes a data pin of a register of the domain
        # changes only at that domain's edges, so the search stops there.
        design = self.design
        ports = set()
        seen = set()
        stack = list(design.async_nets(name))
        while stack:
            net = stack.pop()
            starts, _ = design.cone([net])
            for source in starts:
                if source in seen:
                    continue
                seen.add(source)
                if source[0] == "port":
                    ports.add(source[1])
                elif source[0] in ("register", "gate"):
                    stack.extend(design.async_nets(source[1]))
                    if design.domain.get(source[1]) != domain:
                        stack.extend(design.register_inputs(source[1]))
                elif source[0] == "macro":
                    stack.extend(design.macro_inputs(source[1]))
                else:
                    ports.add(source_name(source))
        return ports

    def roots(self, visited):
        # first reset nets of a cone
        design = self.design
        roots = []
        for net in sorted(visited & self.reset_nets):
            driver = design.driver.get(net)
            if driver and driver[0] == "pin" and design.cell_of(driver[1]).kind == "logic":
                inputs = [design.pin_net[(driver[1], pin)] for pin in design.live[(driver[1], driver[2])]]
                if any(input_net in self.reset_nets and input_net in visited for input_net in inputs):
                    continue
            roots.append(net)
        return roots


# =====================================================================
# Functions of the next state
# =====================================================================

class Diagram:
    # ordered decision diagrams, node 0 false, node 1 true
    def __init__(self, limit):
        self.nodes = [(None, 0, 0), (None, 1, 1)]
        self.unique = {}
        self.memo = {}
        self.limit = limit

    def node(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) >= self.limit:
                raise Unreadable(f"a next-state function needs more than {self.limit} diagram nodes")
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def level(self, node):
        variable = self.nodes[node][0]
        return float("inf") if variable is None else variable

    def apply(self, operation, left, right):
        if operation == "and":
            if left == 0 or right == 0:
                return 0
            if left == 1:
                return right
            if right == 1 or left == right:
                return left
        elif operation == "or":
            if left == 1 or right == 1:
                return 1
            if left == 0:
                return right
            if right == 0 or left == right:
                return left
        else:
            if left == right:
                return 0
            if left == 0:
                return right
            if right == 0:
                return left
        if left > right:
            left, right = right, left
        key = (operation, left, right)
        if key in self.memo:
            return self.memo[key]
        variable = min(self.level(left), self.level(right))
        left_low, left_high = self.cofactors(left, variable)
        right_low, right_high = self.cofactors(right, variable)
        result = self.node(variable, self.apply(operation, left_low, right_low),
                           self.apply(operation, left_high, right_high))
        self.memo[key] = result
        return result

    def cofactors(self, node, variable):
        if self.level(node) != variable:
            return node, node
        return self.nodes[node][1], self.nodes[node][2]

    def negate(self, node):
        return self.apply("xor", node, 1)

    def restrict(self, node, variable, value, memo=None):
        memo = {} if memo is None else memo
        if node < 2 or self.level(node) > variable:
            return node
        if node in memo:
            return memo[node]
        own, low, high = self.nodes[node]
        if own == variable:
            result = high if value else low
        else:
            result = self.node(own, self.restrict(low, variable, value, memo), self.restrict(high, variable, value, memo))
        memo[node] = result
        return result

    def function(self, tree, pins):
        kind = tree[0]
        if kind == "pin":
            return pins[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.negate(self.function(tree[1], pins))
        return self.apply(kind, self.function(tree[1], pins), self.function(tree[2], pins))


class NextState:
    # functions over start points, register states replaceable
    def __init__(self, design, diagram, variables, states=None):
        self.design = design
        self.diagram = diagram
        self.variables = variables
        self.states = states or {}
        self.memo = {}

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = len(self.variables)
        return self.diagram.node(self.variables[key], 0, 1)

    def state(self, register):
        key = ("register", register)
        return self.states[key] if key in self.states else self.variable(key)

    def net(self, net):
        design = self.design
        if net in design.constant:
            return design.constant[net]
        if net in self.memo:
            return self.memo[net]
        source = design.source_of(net)
        if source is None:
            _, instance, pin = design.driver[net]
            tree = design.cell_of(instance).outputs[pin]
            live = design.live[(instance, pin)]
            pins = {input_pin: self.net(design.pin_net[(instance, input_pin)]) if input_pin in live else 0
                    for input_pin in function_pins(tree)}
            value = self.diagram.function(tree, pins)
        elif source[0] == "register":
            cell = design.cell_of(source[1])
            state = self.state(source[1])
            names = cell.state["names"]
            pins = {names[0]: state}
            if len(names) > 1:
                pins[names[1]] = self.diagram.negate(state)
            value = self.diagram.function(cell.outputs[source[2]], pins)
        else:
            value = self.variable(source)
        self.memo[net] = value
        return value

    def next_state(self, register):
        # a shut clock gate keeps the state
        design = self.design
        diagram = self.diagram
        tree = design.cell_of(register).state["data"]
        live = design.data_pins[register]
        pins = {pin: self.net(design.pin_net[(register, pin)]) if pin in live else 0 for pin in function_pins(tree)}
        data = diagram.function(tree, pins)
        enable = 1
        for gate in design.gates_on_clock.get(register, []):
            gate_enable = 0 if design.data_pins[gate] else 1
            for pin in design.data_pins[gate]:
                gate_enable = diagram.apply("or", gate_enable, self.net(design.pin_net[(gate, pin)]))
            enable = diagram.apply("and", enable, gate_enable)
        state = self.state(register)
        return diagram.apply("or", diagram.apply("and", enable, data),
                             diagram.apply("and", diagram.negate(enable), state))


# =====================================================================
# Rules
# =====================================================================

def check(design, options):
    reach = Reach(design)
    offenders = []
    core = options.core_reset

    def describe_async(register):
        ports = sorted(reach.strict(design.async_nets(register)))
        return "asynchronous clear or set from " + (", ".join(ports) if ports else "no port")

    def core_async(register):
        return core in reach.strict(design.async_nets(register)) if design.async_nets(register) else False

    banks = sorted(name for name, instance in design.instances.items() if instance.cell == options.bank_cell)
    print(f"info  {len(design.instances)} cells, {sum(1 for name in design.instances if design.cell_of(name).kind == 'register')} registers, "
          f"{len(banks)} map banks ({options.bank_cell}), {len(reach.reset_nets)} reset nets")
    if len(banks) != options.banks:
        raise Unreadable(f"found {len(banks)} instances of {options.bank_cell}, expected {options.banks}")

    # R1  bank input pins from asynchronously reset registers
    bank_drivers = {}
    for bank in banks:
        cell = design.cell_of(bank)
        pin_registers = set()
        write_drivers = set()
        for pin, direction in sorted(cell.pins.items()):
            if direction != "input" or pin in cell.clock_pins:
                continue
            net = design.pin_net.get((bank, pin))
            if net is None:
                offenders.append(("R1", f"{bank}/{pin} is not connected"))
                continue
            if net in design.constant:
                continue
            starts, visited = design.cone([net])
            for source in sorted(starts):
                if source[0] == "register":
                    pin_registers.add(source[1])
                    if re.sub(r"\[\d+\]$", "", pin) == options.write_enable_pin:
                        write_drivers.add(source[1])
                    if design.async_nets(source[1]):
                        offenders.append(("R1", f"{bank}/{pin} from register {register_name(source[1])}, "
                                                f"{describe_async(source[1])}"))
                elif source[0] != "port":
                    offenders.append(("R1", f"{bank}/{pin} from {source_name(source)}, which the check cannot classify"))
            for root in reach.roots(visited):
                offenders.append(("R1", f"{bank}/{pin} from reset net {root}"))
        bank_drivers[bank] = (pin_registers, write_drivers)

    # R2  write decision of each bank
    for bank in banks:
        pin_registers, write_drivers = bank_drivers[bank]
        cell = design.cell_of(bank)
        enable_pins = [pin for pin in cell.pins if re.sub(r"\[\d+\]$", "", pin) == options.write_enable_pin]
        enable_nets = [design.pin_net.get((bank, pin)) for pin in enable_pins]
        if not enable_pins or None in enable_nets:
            offenders.append(("R2", f"{bank} has no connected pin {options.write_enable_pin}"))
            continue
        if all(net in design.constant for net in enable_nets):
            print(f"info  {bank}/{options.write_enable_pin} is constant, the bank is never written")
            continue
        starts, _ = design.cone(enable_nets)
        if any(source[0] != "register" for source in starts):
            offenders.append(("R2", f"{bank}/{options.write_enable_pin} is driven by other than registers"))
            continue

        decision = set()
        for driver in sorted(write_drivers):
            domain = design.domain.get(driver)
            fan_in, visited = design.cone(design.register_inputs(driver))
            decision |= fan_in
            for source in sorted(fan_in):
                if source[0] == "register":
                    ports = reach.asynchronous_to(source[1], domain)
                    if ports:
                        offenders.append(("R2", f"{bank}/{options.write_enable_pin} register {register_name(driver)} "
                                                f"takes {register_name(source[1])}, asynchronous clear or set from "
                                                f"{', '.join(sorted(ports))}"))
                elif source[0] != "port":
                    offenders.append(("R2", f"{bank}/{options.write_enable_pin} register {register_name(driver)} takes "
                                            f"{source_name(source)}, which the check cannot classify"))
            for root in reach.roots(visited):
                offenders.append(("R2", f"{bank}/{options.write_enable_pin} register {register_name(driver)} takes reset net {root}"))

        drivers = "register takes" if len(write_drivers) == 1 else f"{len(write_drivers)} registers take"
        print(f"info  {bank}: {options.write_enable_pin} {drivers} {len(decision)} write decision inputs, "
              f"{len(pin_registers - write_drivers)} other pin registers")

        # The other pin registers may follow a register that a reset clears
        # at any time only where the same edge loads no write. A reset
        # synchronizer before a pin is reported as a reset net by R1.
        for register in sorted(pin_registers - write_drivers):
            outputs = [design.pin_net.get((register, pin)) for pin in design.cell_of(register).outputs]
            if any(net in reach.reset_nets for net in outputs):
                continue
            domain = design.domain.get(register)
            diagram = Diagram(options.nodes)
            variables = {}
            before = NextState(design, diagram, variables)
            loaded = before.next_state(register)
            after = {("register", driver): before.next_state(driver) for driver in write_drivers}
            written = NextState(design, diagram, variables, after)
            write = 0
            for net in enable_nets:
                write = diagram.apply("or", write, written.net(net))

            for key, index in sorted(variables.items(), key=lambda item: item[1]):
                if key[0] == "register":
                    if key[1] == register or not reach.asynchronous_to(key[1], domain):
                        continue
                    why = "which a reset clears between edges"
                elif key[0] == "port":
                    if key[1] not in reach.reset_nets:
                        continue
                    why = "a reset port"
                else:
                    why = "which the check cannot classify"
                change = diagram.apply("xor", diagram.restrict(loaded, index, 0), diagram.restrict(loaded, index, 1))
                always = diagram.apply("and", diagram.restrict(write, index, 0), diagram.restrict(write, index, 1))
                if diagram.apply("and", change, always) != 0:
                    what = register_name(key[1]) if key[0] == "register" else source_name(key)
                    offenders.append(("R2", f"{bank}: register {register_name(register)} follows {what}, "
                                            f"{why}, in a cycle that writes the bank"))

    # R3  core reset on the clear or set of clk_reg registers
    register_domain = options.register_clock
    registers = sorted(name for name in design.domain
                       if design.cell_of(name).kind == "register")
    for name in registers:
        if design.domain[name] != register_domain or not design.async_nets(name):
            continue
        if core in reach.strict(design.async_nets(name)):
            offenders.append(("R3", f"{register_domain} register {register_name(name)} has its asynchronous clear or set "
                                    f"reached from {core}"))

    # R4  clk_reg registers taking asynchronously reset core data
    for name in registers:
        if design.domain[name] != register_domain:
            continue
        fan_in, _ = design.cone(design.register_inputs(name))
        sampled = []
        for source in sorted(fan_in):
            if source[0] == "register" and design.domain.get(source[1]) == options.core_clock and core_async(source[1]):
                sampled.append(register_name(source[1]))
        if not sampled:
            continue
        # a first synchronizer stage feeds one register of its clock alone
        sinks = set()
        for pin in design.cell_of(name).outputs:
            net = design.pin_net.get((name, pin))
            if net is not None:
                sinks |= design.fanout_sinks(net)
        if len(sinks) == 1:
            kind, sink, pin = next(iter(sinks))
            if kind == "register" and design.domain.get(sink) == register_domain and pin in design.data_pins[sink]:
                continue
        for what in sampled:
            offenders.append(("R4", f"{register_domain} register {register_name(name)} takes {what}, "
                                    f"which {core} clears asynchronously"))

    counts = defaultdict(int)
    for domain in design.domain.values():
        counts[domain] += 1
    print("info  registers and macros by clock: " + ", ".join(f"{domain} {count}" for domain, count in sorted(counts.items())))
    return offenders


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--bank-cell", required=True)
    parser.add_argument("--banks", type=int, default=2)
    parser.add_argument("--write-enable-pin", default="A_WEN")
    parser.add_argument("--core-reset", default="rst_core_n")
    parser.add_argument("--core-clock", default="clk_core")
    parser.add_argument("--register-clock", default="clk_reg")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--nodes", type=int, default=1000000, help="most decision diagram nodes of one register")
    options = parser.parse_args()

    try:
        constants = {}
        for item in options.constant:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise Unreadable(f"constant {item} is not PORT=0 or PORT=1")
            constants[port] = int(value)
        cells = read_liberty(options.liberty)
        netlist = read_netlist(options.netlist)
        design = Design(netlist, cells, constants)
        if design.problems:
            problems = list(dict.fromkeys(design.problems))
            for problem in problems:
                print(f"FAIL  {problem}")
            print(f"FAIL  {len(problems)} netlist elements could not be classified")
            return 1
        for port in (options.core_reset, options.core_clock, options.register_clock):
            if netlist.ports.get(port) != "input":
                raise Unreadable(f"{netlist.module} has no input {port}")
        offenders = check(design, options)
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1
    except RecursionError:
        print("FAIL  a cone is too deep to follow")
        return 1

    for rule, text in offenders:
        print(f"FAIL  {rule} {text}")
    by_rule = defaultdict(int)
    for rule, _ in offenders:
        by_rule[rule] += 1
    print("FIGURE reset_reach_offenders " + str(len(offenders)))
    if offenders:
        print("FAIL  " + ", ".join(f"{rule} {by_rule[rule]}" for rule in sorted(by_rule)))
        return 1
    print(f"pass  {options.core_reset} reaches no bank pin, write decision or {options.register_clock} register asynchronously")
    return 0


if __name__ == "__main__":
    sys.exit(main())
