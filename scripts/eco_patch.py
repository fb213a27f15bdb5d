#!/usr/bin/env python3
"""Logic of a functional ECO: the fan-in of each changed register, from the new netlist.

Each cone runs back from the register's data pin to registers, macros, kept modules,
input ports and constants. With the frozen netlist given, a net of the cone that the
frozen logic already computes from the same registers and ports is taken from there,
so only the logic that is new is added. Nets are matched by simulation with random
values on the registers and ports; a false match would fail the equivalence proof
that follows the ECO. The ECO adds its cells under new names and joins them to the
same signals in the routed database, which keeps register and port names.
"""

import argparse
import gzip
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def liberty_functions(paths):
    """Output function of each cell, by cell name, as a Python expression."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as source:
            for line in source:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def evaluate(expression, values, mask):
    return eval(expression, {"__builtins__": {}}, values) & mask


def read_module(path, top):
    with open(path) as source:
        text = source.read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"eco_patch: no module {top} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    inputs = set()
    instances = {}
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        declared = re.match(r"input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declared:
            high, low, name = declared.groups()
            if high is None:
                inputs.add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    inputs.add(f"{name}[{bit}]")
            continue
        if re.match(r"(output|inout|wire|assign)\b", statement) or not statement:
            if statement.startswith("assign"):
                sys.exit(f"eco_patch: an assignment in {top} is not handled: {statement[:80]}")
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            continue
        master, name, pins = found.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins, re.S):
            connections[pin] = net.strip().lstrip("\\")
        instances[name] = (master, connections)
    return inputs, instances


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(tcl_value(str(key)) + " " + tcl_value(item) for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if any(mark in text for mark in "{}\\ \n"):
        sys.exit(f"eco_patch: name {text} can't be written as a plain Tcl word")
    return "{" + text + "}"


def topological(cells, instances, outputs):
    """Cells of a cone, each after the cells that drive its inputs."""
    driven = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in outputs[master]:
                driven[net] = name
    order = []
    state = {}
    for start in cells:
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name):
                continue
            state[name] = 1
            stack.append((name, True))
            master, connections = cells[name]
            for pin, net in connections.items():
                if pin not in outputs[master] and net in driven and not state.get(driven[net]):
                    stack.append((driven[net], False))
    return order


def match_frozen(args, outputs, instances, cells, leaves, registers):
    """Nets of the new cone that the frozen netlist computes too, new net to frozen net."""
    import random
    functions = liberty_functions(args.liberty)

    def function_of(master, pin):
        base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
        for name, pins in functions.items():
            if re.sub(r"_ASAP7_75t_(L|R|SL)$", "", name) == base and pin in pins:
                return pins[pin]
        sys.exit(f"eco_patch: no function for {master}/{pin}")

    frozen_inputs, frozen = read_module(args.frozen, args.top)
    mask = (1 << args.vectors) - 1
    generator = random.Random(args.seed)

    # Word addresses of the registers come often, so that a decode is exercised.
    addresses = [0x000, 0x001, 0x002, 0x003, 0x004, 0x005, 0x006, 0x007, 0x008, 0x009, 0x018] + list(range(0x010, 0x018))
    word = [generator.choice(addresses) if generator.random() < 0.8 else generator.getrandbits(10)
            for _ in range(args.vectors)]
    def address_bit(bit):
        return sum(((value >> (bit - 2)) & 1) << index for index, value in enumerate(word))

    values = {}
    frozen_values = {}
    for net, leaf in leaves.items():
        if leaf["kind"] == "constant":
            value = mask if leaf["value"] else 0
        elif leaf["kind"] == "port" and re.fullmatch(r"paddr\[(\d+)\]", leaf["name"]) \
                and int(leaf["name"][6:-1]) >= 2:
            value = address_bit(int(leaf["name"][6:-1]))
        else:
            value = generator.getrandbits(args.vectors)
        values[net] = value
        if leaf["kind"] == "port":
            if leaf["name"] not in frozen_inputs:
                sys.exit(f"eco_patch: port {leaf['name']} is not an input of the frozen netlist")
            frozen_values[leaf["name"]] = value
        elif leaf["kind"] == "pin":
            if leaf["instance"] not in frozen:
                sys.exit(f"eco_patch: register {leaf['instance']} is not in the frozen netlist")
            frozen_net = frozen[leaf["instance"]][1].get(leaf["pin"])
            if frozen_net is None:
                sys.exit(f"eco_patch: {leaf['instance']} has no pin {leaf['pin']} in the frozen netlist")
            frozen_values[frozen_net] = value

    # new cone
    for name in topological(cells, instances, outputs):
        master, connections = cells[name]
        inputs = {pin: values[net] for pin, net in connections.items() if pin not in outputs[master]}
        for pin in outputs[master]:
            if pin in connections:
                values[connections[pin]] = evaluate(function_of(master, pin), inputs, mask)

    # frozen logic that depends on nothing but the same registers and ports
    frozen_outputs = {}
    loads = {}
    for name, (master, connections) in frozen.items():
        if master not in outputs or not outputs[master] or SEQUENTIAL.match(master) or master.startswith(("FILLER", "TAPCELL", "TIE")):
            continue
        frozen_outputs[name] = outputs[master]
        for pin, net in connections.items():
            if pin not in outputs[master]:
                loads.setdefault(net, []).append(name)
    pending = list(frozen_values)
    while pending:
        net = pending.pop()
        for name in loads.get(net, []):
            master, connections = frozen[name]
            pins = {pin: item for pin, item in connections.items() if pin not in frozen_outputs[name]}
            if any(item not in frozen_values for item in pins.values()):
                continue
            inputs = {pin: frozen_values[item] for pin, item in pins.items()}
            for pin in frozen_outputs[name]:
                out = connections.get(pin)
                if out is not None and out not in frozen_values:
                    frozen_values[out] = evaluate(function_of(master, pin), inputs, mask)
                    pending.append(out)

    by_value = {}
    for net, value in frozen_values.items():
        if net in frozen_inputs and args.prefer_local:
            continue
        by_value.setdefault(value, []).append(net)
    register_nets = {net for _, net in registers}
    matched = {}
    for net, value in values.items():
        if net in register_nets or net in leaves:
            continue
        if value in by_value:
            matched[net] = sorted(by_value[value])[0]
    print(f"eco_patch: {len(frozen_values)} frozen nets simulated, {len(matched)} of the cone's "
          f"{len([net for net in values if net not in leaves])} nets found there")
    return matched


def needed_cells(registers, cells, instances, outputs, leaves, reused):
    driven = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in outputs[master]:
                driven[net] = name
    kept = {}
    pending = [net for _, net in registers]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net in leaves or net in reused:
            continue
        seen.add(net)
        name = driven[net]
        kept[name] = cells[name]
        master, connections = cells[name]
        pending.extend(item for pin, item in connections.items() if pin not in outputs[master])
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", required=True, help="one changed register of the RTL a line")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the output pins")
    parser.add_argument("--frozen", help="the routed netlist, whose logic is reused where it matches")
    parser.add_argument("--liberty", nargs="*", default=[], help="cell Liberty, for the functions")
    parser.add_argument("--vectors", type=int, default=16384, help="random values a signal")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefer-local", action="store_true",
                        help="take a matched net of the frozen netlist rather than a port's")
    parser.add_argument("--prefix", required=True, help="prefix of the new cells' and nets' names")
    parser.add_argument("--out", required=True, help="the patch in JSON")
    parser.add_argument("--tcl", required=True, help="the same patch as a Tcl dictionary, for the layout script")
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    inputs, instances = read_module(args.netlist, args.top)
    driver = {}
    for name, (master, connections) in instances.items():
        if master not in outputs:
            outputs[master] = set()
            kept = True
        else:
            kept = False
        for pin, net in connections.items():
            if pin in outputs[master] or (kept and pin not in ("clk", "rst_n")):
                driver.setdefault(net, (name, pin))

    with open(args.registers) as source:
        wanted = [line.strip() for line in source if line.strip()]
    registers = []
    for register in wanted:
        names = [name for name in instances if name.startswith(register + "$") or name == register]
        if len(names) != 1:
            sys.exit(f"eco_patch: register {register} matches {len(names)} cells of the netlist")
        master, connections = instances[names[0]]
        if not SEQUENTIAL.match(master) or "D" not in connections:
            sys.exit(f"eco_patch: {names[0]} ({master}) is not a flop with a data pin")
        registers.append((names[0], connections["D"]))

    # cones, breadth first, shared cells once
    cells = {}
    leaves = {}
    pending = [net for _, net in registers]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        constant = re.fullmatch(r"1'[hb]([01])", net)
        if constant:
            leaves[net] = {"kind": "constant", "value": int(constant.group(1))}
            continue
        if net in inputs:
            leaves[net] = {"kind": "port", "name": net}
            continue
        if net not in driver:
            sys.exit(f"eco_patch: net {net} has no driver")
        name, pin = driver[net]
        master, connections = instances[name]
        if SEQUENTIAL.match(master) or not outputs.get(master) or master.startswith(("fake", "hha_")):
            leaves[net] = {"kind": "pin", "instance": name, "pin": pin}
            continue
        cells[name] = (master, connections)
        for other_pin, other_net in connections.items():
            if other_pin not in outputs[master]:
                pending.append(other_net)

    reused = {}
    if args.frozen:
        reused = match_frozen(args, outputs, instances, cells, leaves, registers)
        cells = needed_cells(registers, cells, instances, outputs, leaves, reused)
        for net, frozen_net in reused.items():
            if net not in leaves:
                leaves[net] = {"kind": "net", "name": frozen_net}
        used = {net for _, net in registers}
        for master, connections in cells.values():
            used.update(connections.values())
        leaves = {net: leaf for net, leaf in leaves.items() if net in used}

    def reference(net):
        return {"leaf": net} if net in leaves else {"new": args.prefix + net}

    patch = {
        "registers": [{"instance": name, "pin": "D", **reference(net)} for name, net in registers],
        "cells": [
            {"name": args.prefix + name, "from": name, "master": master,
             "pins": {pin: reference(net) for pin, net in sorted(connections.items())}}
            for name, (master, connections) in sorted(cells.items())
        ],
        "leaves": leaves,
    }
    with open(args.out, "w") as out:
        json.dump(patch, out, indent=1)
        out.write("\n")
    with open(args.tcl, "w") as out:
        out.write("# Written by scripts/eco_patch.py from " + args.netlist + "\n")
        out.write("set patch " + tcl_value(patch) + "\n")
    kinds = {}
    for leaf in leaves.values():
        kinds[leaf["kind"]] = kinds.get(leaf["kind"], 0) + 1
    print(f"eco_patch: {len(registers)} registers, {len(cells)} cells, leaves {kinds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
