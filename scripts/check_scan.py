#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and shifts patterns through them in the simulator."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1")


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: cannot read {match.group()!r}")
        tokens.append(match.group())
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


class Reader:
    """Structural Verilog as place and route writes it: declarations, assigns and instances."""

    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 6):self.position + 3])
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r} near: {context}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in DECLARATIONS:
                self.declaration(module)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()
        bits = None
        if self.peek() == "[":
            bits = self.range()
        while True:
            name = self.take()
            module.width[name] = bits
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        """A connection as a list of bit names, most significant first; None for a constant bit."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            size = int(token.split("'")[0] or 1)
            return [None] * size
        if token.isdigit():
            return [None] * 32
        name = token
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return [f"{name}[{index}]" for index in span(msb, lsb)]
            self.take("]")
            return [f"{name}[{msb}]"]
        bits = module.width.get(name)
        if bits is None:
            return [name]
        return [f"{name}[{index}]" for index in span(*bits)]

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on instance of {cell} are not read")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"{path}: no such netlist")
    with open(path) as source:
        text = source.read()
    return Reader(tokenize(text, path), path).modules()


# kit cell models: ports, outputs and whether the function is a plain buffer or inverter

MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
MODEL_OUTPUT = re.compile(r"^\s*output\s+([^;]+);", re.M)
MODEL_FUNCTION = re.compile(r"//\s*Function(.*?)//\s*Timing", re.S)


class Cells:
    def __init__(self, paths):
        self.ports = {}
        self.outputs = {}
        self.kind = {}
        for path in paths:
            with open(path) as source:
                text = source.read()
            for match in MODEL_MODULE.finditer(text):
                name, ports, body = match.groups()
                self.ports[name] = [port.strip() for port in (ports or "").split(",") if port.strip()]
                outputs = set()
                for declaration in MODEL_OUTPUT.finditer(body):
                    outputs.update(word.strip() for word in declaration.group(1).split(","))
                self.outputs[name] = outputs
                function = MODEL_FUNCTION.search(body)
                gates = []
                if function:
                    gates = [line.strip() for line in function.group(1).splitlines()
                             if line.strip() and not line.strip().startswith(("//", "wire"))]
                if gates == ["buf (Y, A);"]:
                    self.kind[name] = "buffer"
                elif gates == ["not (Y, A);"]:
                    self.kind[name] = "inverter"
                elif "SI" in self.ports[name] and "QN" in outputs:
                    self.kind[name] = "scan"
                else:
                    self.kind[name] = "logic"

    def model_of(self, cell):
        """The kit ships models for RVT names only; other flavours share them."""
        base = re.sub(r"_ASAP7_75t_(SL|L|R)$", "_ASAP7_75t_R", cell)
        return base if base in self.ports else None


# tracing

class Level:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.loads = {}
        self.flops = []
        self.unscanned = []
        for cell, name, pins in module.instances:
            model = cells.model_of(cell)
            if model is not None:
                outputs = cells.outputs[model]
                kind = cells.kind[model]
                if kind == "scan":
                    self.flops.append(name)
                elif re.match(r"D(FF|HL|LL)", cell):
                    self.unscanned.append(f"{name} ({cell})")
            elif cell in blocks:
                outputs = {port for port, direction in blocks[cell].module.direction.items()
                           if direction == "output"}
                kind = "block"
            else:
                # macros: nothing of the scan path passes them
                continue
            for pin, bits in pins.items():
                if pin in outputs:
                    continue
                width = len(bits)
                for offset, net in enumerate(bits):
                    if net is not None:
                        self.loads.setdefault(net, []).append((cell, name, pin, width - 1 - offset, pins, kind))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                if source is not None:
                    self.loads.setdefault(source, []).append(("assign", None, None, 0, {"Y": [target]}, "buffer"))
        self.outputs = {}
        for port, direction in module.direction.items():
            if direction != "output":
                continue
            bits = module.width.get(port)
            names = [port] if bits is None else [f"{port}[{index}]" for index in span(*bits)]
            for bit in names:
                self.outputs[bit] = port

    def next_stops(self, net):
        """Scan inputs, block pins and output ports reached from a net through buffers and inverters."""
        stops = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.outputs.get(net) == "scan_out":
                stops.append(("port", net, None, parity))
            for cell, name, pin, index, pins, kind in self.loads.get(net, []):
                if kind in ("buffer", "inverter"):
                    output = pins.get("Y", [None])[0]
                    if output is not None:
                        pending.append((output, parity ^ (kind == "inverter")))
                elif kind == "scan" and pin == "SI":
                    stops.append(("flop", name, pins, parity))
                elif kind == "block" and pin == "scan_in":
                    stops.append(("block", name, (cell, index, pins), parity))
        return stops

    def trace(self, chain, limit):
        """Length, inversion and flops of one chain, from scan_in[chain] to scan_out[chain], and the
        length and inversion of the level's own part, without the blocks' chains."""
        net = f"scan_in[{chain}]"
        length = 0
        parity = 0
        own_length = 0
        own_parity = 0
        flops = []
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops) or "nothing"
                raise NetlistError(f"chain {chain}: after {length} flops, net {net} reaches {found}")
            kind, name, pins, inversion = stops[0]
            parity ^= inversion
            own_parity ^= inversion
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise NetlistError(f"chain {chain}: ends on {name}")
                return (length, parity, flops), (own_length, own_parity, flops)
            if kind == "flop":
                flops.append(name)
                length += 1
                parity ^= 1
                own_length += 1
                own_parity ^= 1
                net = pins["QN"][0] if pins.get("QN") else None
            else:
                cell, index, pins = pins
                inner_length, inner_parity, _ = self.blocks[cell].chains[index]
                length += inner_length
                parity ^= inner_parity
                flops.append(f"{name}/scan_in[{index}]")
                bits = pins.get("scan_out", [])
                net = bits[len(bits) - 1 - index] if index < len(bits) else None
            if net is None:
                raise NetlistError(f"chain {chain}: {name} drives no net")
            if length > limit * 4:
                raise NetlistError(f"chain {chain}: no end after {length} flops")


class Block:
    def __init__(self, module, chains):
        self.module = module
        self.chains = chains


def trace_level(path, top, cells, blocks, limit, macros):
    modules = read_netlist(path)
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    module = modules[top]
    unknown = set()
    for cell, _, _ in module.instances:
        if cells.model_of(cell) is None and cell not in blocks and cell not in modules and cell not in macros:
            unknown.add(cell)
    level = Level(module, cells, blocks)
    width = module.width.get("scan_in")
    if width is None or module.direction.get("scan_out") != "output":
        raise NetlistError(f"{path}: {top} has no scan_in and scan_out buses")
    chains = []
    own_chains = []
    traced = set()
    for chain in span(*width)[::-1]:
        whole, own = level.trace(chain, limit)
        chains.append(whole)
        own_chains.append(own)
        length, parity, flops = whole
        for flop in flops:
            if flop in traced:
                raise NetlistError(f"chain {chain}: {flop} already stands on another chain")
            traced.add(flop)
    missing = [flop for flop in level.flops if flop not in traced]
    return module, modules, level, chains, own_chains, missing, unknown


# simulation

def wrappers(cells, modules_used):
    """Modules for LVT and SLVT names that stand on the RVT models."""
    text = []
    for cell in sorted(modules_used):
        model = cells.model_of(cell)
        if model is None or model == cell:
            continue
        ports = cells.ports[model]
        outputs = cells.outputs[model]
        text.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            text.append(f"  {'output' if port in outputs else 'input'} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        text.append(f"  {model} rvt ({connections});")
        text.append("endmodule")
        text.append("")
    return "\n".join(text)


def pass_through(module):
    """The block with its scan inputs wired straight to its scan outputs, and every other output low."""
    text = [f"module {module.name} ("]
    declarations = []
    for port in module.ports:
        bits = module.width.get(port)
        vector = f"[{bits[0]}:{bits[1]}] " if bits else ""
        declarations.append(f"  {module.direction[port]} {vector}{port}")
    text.append(",\n".join(declarations))
    text.append(");")
    for port in module.ports:
        if module.direction[port] != "output":
            continue
        source = "scan_in" if port == "scan_out" else "'0"
        text.append(f"  assign {port} = {source};")
    text.append("endmodule")
    return "\n".join(text) + "\n"


def bench(module, chains, cycles, clocks):
    """Shifts alternating bits, then walking ones, into every chain and compares each scan output."""
    count = len(chains)
    lengths = ", ".join(str(length) for length, _, _ in chains)
    inversions = ", ".join(str(parity) for _, parity, _ in chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for port in module.ports:
        if port in clocks:
            continue
        bits = module.width.get(port)
        vector = f"[{bits[0]}:{bits[1]}] " if bits else ""
        kind = "logic" if module.direction[port] == "input" else "wire"
        lines.append(f"  {kind} {vector}{port};")
    lines += [
        "  logic shift_clock = 1'b0;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{inversions}}};",
        "  int errors = 0;",
        "  int compared = 0;",
        "",
    ]
    connections = []
    for port in module.ports:
        connections.append(f".{port}(shift_clock)" if port in clocks else f".{port}({port})")
    lines.append(f"  {module.name} dut (" + ", ".join(connections) + ");")
    lines += [
        "",
        "  always #1 shift_clock = ~shift_clock;",
        "",
        "  function automatic bit pattern(int chain, int cycle);",
        "    if (cycle < CYCLES / 2)",
        "      return 1'((cycle + chain) % 2);",
        "    return (cycle - CYCLES / 2) % 13 == chain % 13;",
        "  endfunction",
        "",
        "  initial begin",
    ]
    for port in module.ports:
        if port in clocks or module.direction[port] != "input":
            continue
        value = "'1" if port in ("scan_en", "test_mode", "rst_n", "presetn") else "'0"
        lines.append(f"    {port} = {value};")
    lines += [
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        scan_in[chain] = pattern(chain, cycle);",
        "      #0.9;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          compared++;",
        "          if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERTED[chain])) begin",
        "            errors++;",
        "            if (errors <= 20)",
        "              $display(\"SCAN MISMATCH chain %0d cycle %0d got %b expected %b\", chain, cycle,",
        "                       scan_out[chain], pattern(chain, cycle - LENGTH[chain]) ^ INVERTED[chain]);",
        "          end",
        "        end",
        "      end",
        "      @(negedge shift_clock);",
        "    end",
        "    $display(\"SCAN RESULT chains %0d cycles %0d compared %0d errors %0d\", CHAINS, CYCLES, compared, errors);",
        "    if (errors != 0)",
        "      $error(\"SCAN FAIL\");",
        "    else",
        "      $display(\"SCAN PASS\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


RESULT = re.compile(r"^SCAN RESULT chains (\d+) cycles (\d+) compared (\d+) errors (\d+)$")


def judge(log, chains, cycles):
    expected_compared = sum(max(0, cycles - length) for length, _, _ in chains)
    problems = []
    result = None
    passed = False
    for line in log.splitlines():
        line = line.strip()
        if not line.startswith("SCAN"):
            continue
        match = RESULT.match(line)
        if match:
            result = tuple(int(group) for group in match.groups())
        elif line == "SCAN PASS":
            passed = True
        elif line.startswith("SCAN MISMATCH") or line.startswith("SCAN FAIL") or "SCAN FAIL" in line:
            problems.append(line)
        else:
            problems.append(f"unread line: {line}")
    if result is None:
        problems.append("no result line")
    elif result != (len(chains), cycles, expected_compared, 0):
        problems.append(f"result {result} where ({len(chains)}, {cycles}, {expected_compared}, 0) was due")
    if not passed:
        problems.append("no pass line")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block whose chains are traced from its own netlist")
    parser.add_argument("--pass-through", action="store_true",
                        help="simulate blocks as scan_out = scan_in instead of their netlists")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files}, {top} and {log} filled in here")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.monotonic()
    os.makedirs(args.out, exist_ok=True)
    failures = []
    try:
        model_files = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*.v")))
        spare = os.path.join(args.cells, "empty.v")
        if not model_files or not os.path.isfile(spare):
            raise NetlistError(f"{args.cells}: no cell models")
        cells = Cells(model_files + [spare])
        macros = set()
        for path in args.models:
            if not os.path.isfile(path):
                raise NetlistError(f"{path}: no such model")
            with open(path) as source:
                macros.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))

        blocks = {}
        block_netlists = {}
        for entry in args.block:
            name, path = entry.split("=", 1)
            module, _, level, chains, _, missing, unknown = trace_level(path, name, cells, {}, args.max_length, macros)
            if missing or unknown:
                raise NetlistError(f"{name}: {len(missing)} scan flops off every chain, unknown cells {sorted(unknown)}")
            blocks[name] = Block(module, chains)
            block_netlists[name] = path
            report(name, chains, level, args.max_length, failures)

        module, modules, level, chains, own_chains, missing, unknown = trace_level(
            args.netlist, args.top, cells, blocks, args.max_length, macros)
        if unknown:
            raise NetlistError(f"{args.top}: cells without a model: {sorted(unknown)}")
        if missing:
            failures.append(f"{args.top}: {len(missing)} scan flops on no chain, first {missing[0]}")
        # only the reset synchronizers' flops, with their asynchronous clear, may stay off the chains
        for name in level.unscanned:
            if "DFFASRHQN" in name:
                print(f"{args.top}: not scanned: {name}")
            else:
                failures.append(f"{args.top}: flop or latch without scan: {name}")
        if len(chains) != args.chains:
            failures.append(f"{args.top}: {len(chains)} chains where {args.chains} were due")
        report(args.top, chains, level, args.max_length, failures)

        used = set()
        for name in [args.top] + [m for m in modules if m != args.top]:
            used.update(cell for cell, _, _ in modules[name].instances)
        sources = model_files + [spare] + list(args.models)
        generated = os.path.join(args.out, "cells_by_flavour.v")
        for name, path in block_netlists.items():
            if args.pass_through:
                stub = os.path.join(args.out, f"{name}_pass_through.v")
                with open(stub, "w") as output:
                    output.write(pass_through(blocks[name].module))
                sources.append(stub)
            else:
                for cell, _, _ in read_netlist(path)[name].instances:
                    used.add(cell)
                sources.append(path)
        with open(generated, "w") as output:
            output.write(wrappers(cells, used))
        sources.append(generated)
        sources.append(args.netlist)

        # a pass-through block adds no flops to the chains that cross it
        shifted = own_chains if args.pass_through else chains
        longest = max(length for length, _, _ in shifted)
        cycles = 2 * longest + 64
        clocks = [port for port in ("clk", "pclk") if module.direction.get(port) == "input"]
        testbench = os.path.join(args.out, "scan_shift_tb.sv")
        with open(testbench, "w") as output:
            output.write(bench(module, shifted, cycles, clocks))
        sources.append(testbench)
        files = os.path.join(args.out, "files.f")
        with open(files, "w") as output:
            output.write("\n".join(os.path.abspath(path) for path in sources) + "\n")

        log_path = os.path.join(args.out, "simulation.log")
        command = args.simulate.format(files=files, top="scan_shift_tb", log=log_path)
        simulated = time.monotonic()
        try:
            run = subprocess.run(shlex.split(command), capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise NetlistError(f"simulation ran past {args.timeout} s")
        except OSError as error:
            raise NetlistError(f"simulator did not start: {error}")
        with open(log_path, "w") as log:
            log.write(run.stdout + run.stderr)
        seconds = time.monotonic() - simulated
        if run.returncode != 0:
            failures.append(f"simulator exited {run.returncode}, see {log_path}")
        failures += judge(run.stdout + run.stderr, shifted, cycles)
        print(f"{args.top}: shifted {cycles} cycles through {len(chains)} chains in {seconds:.1f} s of simulation")
    except NetlistError as error:
        failures.append(str(error))

    print(f"{args.top}: {time.monotonic() - started:.1f} s in all")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{args.top}: scan check {'failed' if failures else 'passed'}")
    return 1 if failures else 0


def report(name, chains, level, limit, failures):
    lengths = [length for length, _, _ in chains]
    inverting = sum(parity for _, parity, _ in chains)
    print(f"{name}: {len(chains)} chains, {sum(lengths)} flops, longest {max(lengths)}, shortest {min(lengths)}, "
          f"{inverting} inverting, {len(level.unscanned)} flops and latches without scan")
    for index, (length, _, _) in enumerate(chains):
        if length > limit:
            failures.append(f"{name}: chain {index} holds {length} flops, over {limit}")


if __name__ == "__main__":
    sys.exit(main())
