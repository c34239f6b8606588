#!/usr/bin/env python3
# =====================================================================
# cones.py   next-state cones of new and changed registers
# =====================================================================
#
# Usage: cones.py NEW_NETLIST OLD_NETLIST CHANGED_LIST OUT_TCL LEF...
#
# A register is new when the patched netlist holds it and the released
# one does not. The changed list names released registers whose next-state
# logic the patch alters. The cone of each is walked back from its data
# pins to register outputs, ports and macro pins, and written as Tcl lists
# for the layout script. Clock, reset and scan enable pins are joined to
# their existing trees in the layout and are not walked.

import re
import sys

# ---------------------------------------------------------------------
# Pin classes
# ---------------------------------------------------------------------
GLOBAL_PINS = {"CLK": "clock", "RESET_B": "reset", "SCE": "scan_enable"}
GLOBAL_PORTS = {"clk_core": "clock", "scan_en": "scan_enable"}
STATE_PINS = {"CLK"}


def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and the ports' directions."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"cones: no module in {path}")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = [int(value) for value in width.strip()[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"cones: {path} holds assign statements, which this script does not read")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", connections):
            if net:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    return instances, ports


def db_name(name):
    """Instance names as the layout database holds them, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__ or "usage: cones.py NEW OLD CHANGED OUT LEF...")
    new_path, old_path, changed_path, out_path = sys.argv[1:5]
    directions = read_lef_pins(sys.argv[5:])

    new_instances, new_ports = read_netlist(new_path)
    old_instances, _ = read_netlist(old_path)
    changed_patterns = [line.split("#")[0].strip() for line in open(changed_path)]
    changed_patterns = [pattern for pattern in changed_patterns if pattern]

    def pin_direction(master, pin):
        if master not in directions:
            sys.exit(f"cones: no LEF view of {master}")
        if pin not in directions[master]:
            sys.exit(f"cones: {master} has no pin {pin} in its LEF view")
        return directions[master][pin]

    def is_state(master):
        pins = directions.get(master, {})
        return "CLK" in pins and master.startswith("sg13g2_")

    def is_macro(master):
        return not master.startswith("sg13g2_")

    # drivers of each net in the patched netlist
    driver = {}
    for name, (master, pins) in new_instances.items():
        for pin, net in pins.items():
            if pin_direction(master, pin) == "OUTPUT":
                if net in driver:
                    sys.exit(f"cones: net {net} has two drivers")
                driver[net] = (name, pin)

    # Nets that reach a reset pin through buffers alone belong to the reset
    # tree, which the layout joins as a whole.
    reset_nets = set()
    for name, (master, pins) in new_instances.items():
        if "RESET_B" in pins:
            net = pins["RESET_B"]
            while net not in reset_nets:
                reset_nets.add(net)
                source = driver.get(net)
                if not source or not new_instances[source[0]][0].startswith("sg13g2_buf_"):
                    break
                net = new_instances[source[0]][1]["A"]

    # registers whose cones are copied
    targets = []
    for name, (master, _) in sorted(new_instances.items()):
        if not is_state(master):
            continue
        if name not in old_instances:
            targets.append(name)
        elif any(re.fullmatch(pattern, name) for pattern in changed_patterns):
            targets.append(name)
    for pattern in changed_patterns:
        if not any(re.fullmatch(pattern, name) for name in targets):
            sys.exit(f"cones: the changed list's '{pattern}' matches no register")
    new_registers = [name for name in targets if name not in old_instances]
    changed_registers = [name for name in targets if name in old_instances]

    # walk back from every data pin
    cells = set(new_registers)
    boundary = {}
    work = []
    for name in targets:
        master, pins = new_instances[name]
        for pin, net in pins.items():
            if pin_direction(master, pin) == "INPUT" and pin not in GLOBAL_PINS:
                work.append(net)
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in reset_nets:
            boundary[net] = ("global", "reset")
            continue
        if net in new_ports and new_ports[net] == "input":
            boundary[net] = ("port", net)
            continue
        if net not in driver:
            sys.exit(f"cones: net {net} has no driver in {new_path}")
        name, pin = driver[net]
        master, pins = new_instances[name]
        if name in cells and name in new_registers:
            continue
        if is_macro(master):
            boundary[net] = ("macro", db_name(name), pin)
            continue
        if is_state(master):
            if name in old_instances:
                boundary[net] = ("register", db_name(name), pin)
            elif name not in new_registers:
                sys.exit(f"cones: register {name} is neither new nor released")
            continue
        cells.add(name)
        for input_pin, input_net in pins.items():
            if pin_direction(master, input_pin) == "INPUT":
                work.append(input_net)

    # nets inside the copy, global pins and changed pins
    lines = ["# Written by cones.py from the patched and released netlists."]
    lines.append(f"set eco_new_registers {{{' '.join('{' + db_name(name) + '}' for name in new_registers)}}}")
    lines.append(f"set eco_changed_registers {{{' '.join('{' + db_name(name) + '}' for name in changed_registers)}}}")
    lines.append("set eco_cells {")
    globals_list = []
    for name in sorted(cells):
        master, pins = new_instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            direction = pin_direction(master, pin)
            if direction == "INPUT" and pin in GLOBAL_PINS:
                source = driver.get(net)
                if pin == "CLK" and source and source[0] in cells:
                    connections.append(f"{pin} {{{net}}}")
                elif net in GLOBAL_PORTS:
                    globals_list.append(f"    {{{{{db_name(name)}}} {pin} {GLOBAL_PORTS[net]}}}")
                else:
                    globals_list.append(f"    {{{{{db_name(name)}}} {pin} {GLOBAL_PINS[pin]}}}")
                continue
            connections.append(f"{pin} {{{net}}}")
        lines.append(f"    {{{{{db_name(name)}}} {master} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("set eco_globals {")
    lines.extend(globals_list)
    lines.append("}")
    lines.append("set eco_boundary {")
    for net, source in sorted(boundary.items()):
        lines.append(f"    {{{net}}} {{{' '.join('{' + part + '}' for part in source)}}}")
    lines.append("}")
    lines.append("set eco_changed_pins {")
    for name in changed_registers:
        master, pins = new_instances[name]
        for pin, net in sorted(pins.items()):
            if pin_direction(master, pin) == "INPUT" and pin not in GLOBAL_PINS:
                lines.append(f"    {{{{{db_name(name)}}} {pin} {{{net}}}}}")
    lines.append("}")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")

    print(f"cones: {len(new_registers)} new registers, {len(changed_registers)} changed, "
          f"{len(cells) - len(new_registers)} logic cells, {len(boundary)} boundary nets, "
          f"{len(globals_list)} global pins")


if __name__ == "__main__":
    main()
