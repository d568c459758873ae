#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time

KIT_LIBERTY = "platforms/asap7/lib/NLDM"
VT_GROUPS = ["LVT", "RVT", "SLVT"]
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
HERE = os.path.dirname(os.path.abspath(__file__))


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


# Liberty

def liberty_files(corner):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    files = []
    for vt in VT_GROUPS:
        for group in CELL_GROUPS:
            found = sorted(glob.glob(os.path.join(flow_home, KIT_LIBERTY, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*")))
            if not found:
                raise CheckError(f"missing input: no Liberty for {group} {vt} {corner}")
            files.append(found[-1])
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


GROUP_RE = re.compile(r'^\s*(cell|pin|ff|latch|statetable|bus|pg_pin|[A-Za-z_]+)\s*\(([^)]*)\)\s*\{')
ATTR_RE = re.compile(r'^\s*(direction|function|next_state|clocked_on)\s*:\s*"?([^";]*)"?\s*;')


def parse_liberty(paths):
    """Return {cell: {"pins": {pin: (direction, function)}, "ff": (state, complement, next_state, clocked_on) or None, "other_state": bool}}"""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        for line in read_text(path).splitlines():
            group = GROUP_RE.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "ff": None, "other_state": False}
                    cells[name] = cell
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        cell["pins"][name] = ["", ""]
                    elif kind == "ff":
                        parts = [part.strip() for part in name.split(",")]
                        cell["ff"] = [parts[0], parts[1] if len(parts) > 1 else "", "", ""]
                    elif kind in ("latch", "statetable", "bus"):
                        cell["other_state"] = True
                if line.count("}") > 0 and line.rstrip().endswith("}"):
                    stack.pop()
                continue
            attribute = ATTR_RE.match(line)
            if attribute and cell is not None and len(stack) == 3:
                key, value = attribute.group(1), attribute.group(2).strip()
                kind, name = stack[-1]
                if kind == "pin" and key in ("direction", "function"):
                    cell["pins"][name][0 if key == "direction" else 1] = value
                elif kind == "ff" and key in ("next_state", "clocked_on"):
                    cell["ff"][2 if key == "next_state" else 3] = value
            for _ in range(line.count("}")):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
    return cells


# Liberty boolean expressions: ! and ' negate, ^ is xor, * & and a space are and, + | are or

def tokenize_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^*&+|()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"unparsed Liberty function '{text}'")

    # Insert the implicit and between adjacent operands
    result = []
    for token in tokens:
        ends_operand = result and (result[-1] in (")", "'") or re.match(r"[A-Za-z_01]", result[-1]))
        starts_operand = token in ("(", "!") or re.match(r"[A-Za-z_01]", token)
        if ends_operand and starts_operand:
            result.append("*")
        result.append(token)
    return result


def evaluate(text, values):
    tokens = tokenize_expression(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise CheckError(f"unparsed Liberty function '{text}'")
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = bool(values[token])
        else:
            raise CheckError(f"Liberty function '{text}' names unknown '{token}'")
        while peek() == "'":
            take()
            value = not value
        return value

    def parse_xor():
        value = primary()
        while peek() == "^":
            take()
            value = value != primary()
        return value

    def parse_and():
        value = parse_xor()
        while peek() in ("*", "&"):
            take()
            value = parse_xor() and value
        return value

    def parse_or():
        value = parse_and()
        while peek() in ("+", "|"):
            take()
            value = parse_and() or value
        return value

    value = parse_or()
    if position[0] != len(tokens):
        raise CheckError(f"unparsed Liberty function '{text}'")
    return value


class CellKind:
    def __init__(self, name, cell):
        self.name = name
        self.inputs = [pin for pin, (direction, _f) in cell["pins"].items() if direction == "input"]
        self.outputs = [pin for pin, (direction, _f) in cell["pins"].items() if direction == "output"]
        self.buffer = None
        self.scan = None
        functions = {pin: cell["pins"][pin][1] for pin in self.outputs}

        # Classify a one-input cell as buffer or inverter
        if len(self.inputs) == 1 and len(self.outputs) == 1 and cell["ff"] is None and not cell["other_state"]:
            function = functions[self.outputs[0]]
            if function:
                pin = self.inputs[0]
                low, high = evaluate(function, {pin: 0}), evaluate(function, {pin: 1})
                if (low, high) == (False, True):
                    self.buffer = (pin, self.outputs[0], 0)
                elif (low, high) == (True, False):
                    self.buffer = (pin, self.outputs[0], 1)

        # Find the polarity of each output of a mux-scan flop with SE high
        if cell["ff"] is not None and "SI" in self.inputs and "SE" in self.inputs:
            state, complement, next_state, clocked_on = cell["ff"]
            if clocked_on.replace(" ", "") != "CLK":
                raise CheckError(f"{name}: scan flop clocked on '{clocked_on}', only rising CLK is supported")
            others = [pin for pin in self.inputs if pin not in ("SI", "SE", "CLK")]
            polarity = {}
            for pin in self.outputs:
                seen = set()
                for other_value in range(1 << len(others)):
                    row = []
                    for si in (0, 1):
                        values = {other: (other_value >> index) & 1 for index, other in enumerate(others)}
                        values.update({"SI": si, "SE": 1, "CLK": 0})
                        stored = evaluate(next_state, values)
                        row.append(evaluate(functions[pin], {state: stored, complement: not stored}))
                    seen.add(tuple(row))
                if seen == {(False, True)}:
                    polarity[pin] = 0
                elif seen == {(True, False)}:
                    polarity[pin] = 1
                else:
                    raise CheckError(f"{name}: output {pin} does not follow SI with SE high")
            self.scan = polarity


# Structural Verilog

TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")


def tokenize_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN_RE.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def parse_verilog(path, modules):
    tokens = list(tokenize_verilog(read_text(path)))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}', found '{token}' at token {position}")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def parse_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def parse_expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(parse_expression(module))
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    raise CheckError(f"{path}: unparsed concatenation near '{token}'")
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return [("const", "x")] * int(size)
            number = int(digits, base)
            return [("const", str((number >> bit) & 1)) for bit in reversed(range(int(size)))]
        name = token
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [(name, bit) for bit in range(high, low + step, step)]
            take("]")
            return [(name, high)]
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [(name, bit) for bit in range(high, low + step, step)]
        return [(name, None)]

    while position < len(tokens):
        token = take()
        if token != "module":
            raise CheckError(f"{path}: expected a module, found '{token}'")
        module = Module(take())
        if module.name in modules:
            raise CheckError(f"{path}: module {module.name} is defined twice")
        modules[module.name] = module
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                module.port_order.append(token)
        take(")")
        take(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = parse_range() if peek() == "[" else None
                names = []
                while True:
                    names.append(take())
                    if take() == ";":
                        break
                for name in names:
                    if width is not None:
                        module.widths[name] = width
                    if token != "wire":
                        module.ports[name] = token
                continue
            if token == "assign":
                left = parse_expression(module)
                take("=")
                right = parse_expression(module)
                take(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of unequal widths in {module.name}")
                module.aliases.extend(zip(left, right))
                continue
            cell_type = token
            if peek() == "#":
                raise CheckError(f"{path}: parameterized instance of {cell_type} is not supported")
            instance = take()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = [] if peek() == ")" else parse_expression(module)
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((cell_type, instance, pins))
    return modules


# Chain trace

class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first[0] == "const":
                first, second = second, first
            self.parent[first] = second


def port_bits(module, name):
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [(name, bit) for bit in range(high, low + step, step)]
    return [(name, None)]


def chain_bits(module, name):
    bits = sorted(port_bits(module, name), key=lambda bit: bit[1] or 0)
    if [bit[1] or 0 for bit in bits] != list(range(len(bits))):
        raise CheckError(f"{module.name}: {name} is not numbered from 0")
    return bits


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def trace_module(module, kinds, summaries, scan_in, scan_out):
    """Trace every chain of a module from its scan_in bits; return {scan_in bit: (scan_out bit, flops, parity, path)}"""
    nets = Nets()
    for left, right in module.aliases:
        nets.join(left, right)

    loads = {}
    drivers_of = {}
    scan_flops = set()
    chain_input_pins = {}
    for cell_type, instance, pins in module.instances:
        if cell_type in summaries:
            sub_module, summary = summaries[cell_type]
            for pin, bits in pins.items():
                declared = port_bits(sub_module, pin)
                if bits and len(bits) != len(declared):
                    raise CheckError(f"{module.name}: {instance}.{pin} has {len(bits)} bits, {cell_type} declares {len(declared)}")
                for bit, net in zip(declared, bits):
                    if bit in summary:
                        loads.setdefault(nets.find(net), []).append(("chain", instance, bit))
                        chain_input_pins[(instance, bit)] = False
                    for entry in summary.values():
                        if entry[0] == bit:
                            drivers_of[(instance, bit)] = nets.find(net)
            continue
        kind = kinds.get(cell_type)
        if kind is None:
            continue
        if kind.scan:
            scan_flops.add(instance)
        for pin, bits in pins.items():
            if len(bits) != 1:
                continue
            net = nets.find(bits[0])
            if kind.buffer and pin == kind.buffer[0]:
                loads.setdefault(net, []).append(("buffer", instance, pin))
            elif kind.scan and pin == "SI":
                loads.setdefault(net, []).append(("flop", instance, pin))
            if pin in kind.outputs:
                drivers_of[(instance, pin)] = net

    outputs = {}
    for name, direction in module.ports.items():
        if direction == "output" and name == scan_out:
            for bit in port_bits(module, name):
                outputs.setdefault(nets.find(bit), []).append(bit)

    types = {instance: cell_type for cell_type, instance, _pins in module.instances}

    def reach(net, parity):
        found = []
        frontier = [(net, parity)]
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            if (net, parity) in seen:
                continue
            seen.add((net, parity))
            for bit in outputs.get(net, []):
                found.append(("port", bit, parity))
            for load_kind, instance, pin in loads.get(net, []):
                if load_kind == "buffer":
                    kind = kinds[types[instance]]
                    frontier.append((drivers_of[(instance, kind.buffer[1])], parity ^ kind.buffer[2]))
                elif load_kind == "flop":
                    found.append(("flop", instance, parity))
                else:
                    found.append(("chain", (instance, pin), parity))
        return found

    chains = {}
    visited = set()
    if scan_in not in module.ports:
        raise CheckError(f"{module.name}: no {scan_in} port")
    for start in port_bits(module, scan_in):
        flops = 0
        parity = 0
        path = []
        found = reach(nets.find(start), 0)
        while True:
            if len(found) != 1:
                where = "no scan flop or port" if not found else ", ".join(str(item[1]) for item in found[:4])
                raise CheckError(f"{module.name}: chain from {bit_name(start)} reaches {where} after {flops} flops")
            target_kind, target, path_parity = found[0]
            parity ^= path_parity
            if target_kind == "port":
                chains[start] = (target, flops, parity, path)
                break
            if target_kind == "flop":
                if target in visited:
                    raise CheckError(f"{module.name}: chain from {bit_name(start)} meets flop {target} a second time")
                visited.add(target)
                flops += 1
                found = []
                for pin, inverts in kinds[types[target]].scan.items():
                    net_out = drivers_of.get((target, pin))
                    if net_out is not None:
                        found.extend((item[0], item[1], item[2] ^ inverts) for item in reach(net_out, 0))
                continue
            instance, bit = target
            chain_input_pins[target] = True
            _sub_module, summary = summaries[types[instance]]
            end_bit, sub_flops, sub_parity, _sub_path = summary[bit]
            flops += sub_flops
            parity ^= sub_parity
            path.append(f"{instance}.{bit_name(bit)}")
            net_out = drivers_of.get((instance, end_bit))
            if net_out is None:
                raise CheckError(f"{module.name}: {instance}.{bit_name(end_bit)} is unconnected")
            found = reach(net_out, 0)

    left_over = scan_flops - visited
    if left_over:
        raise CheckError(f"{module.name}: {len(left_over)} scan flops are on no chain, for example {sorted(left_over)[0]}")
    unused = [f"{instance}.{bit_name(bit)}" for (instance, bit), used in chain_input_pins.items() if not used]
    if unused:
        raise CheckError(f"{module.name}: chain inputs {', '.join(unused[:4])} are on no chain of the level")
    return chains


# Clock gates in shift

def closed_gates(module, kinds, modules, scan_enable):
    """Check that the scan enable port drives, through buffers alone, the SE pin of every clock gate and the
    scan enable of every partition; return the count checked and the faults"""
    nets = Nets()
    for left, right in module.aliases:
        nets.join(left, right)
    if scan_enable not in module.ports:
        return 0, [f"{module.name}: no {scan_enable} port"]
    port = nets.find((scan_enable, None))

    # Index each buffer's input by its output net
    buffered = {}
    for cell_type, instance, pins in module.instances:
        kind = kinds.get(cell_type)
        if kind is None or kind.buffer is None:
            continue
        pin_in, pin_out, inverts = kind.buffer
        if len(pins.get(pin_in, [])) == 1 and len(pins.get(pin_out, [])) == 1:
            buffered[nets.find(pins[pin_out][0])] = (nets.find(pins[pin_in][0]), inverts)

    checked = 0
    faults = []
    for cell_type, instance, pins in module.instances:
        if cell_type.startswith("ICG"):
            pin = "SE"
        elif cell_type in modules:
            pin = scan_enable
        else:
            continue
        checked += 1
        if len(pins.get(pin, [])) != 1:
            faults.append(f"{module.name}: {instance}.{pin} is not connected")
            continue
        net = nets.find(pins[pin][0])
        parity = 0
        steps = 0
        while net != port and net in buffered and steps < 256:
            net, inverts = buffered[net]
            parity ^= inverts
            steps += 1
        if net != port:
            faults.append(f"{module.name}: {instance}.{pin} is not driven by {scan_enable}, so it may stay closed in shift")
        elif parity:
            faults.append(f"{module.name}: {instance}.{pin} takes {scan_enable} inverted")
    return checked, faults


# Testbench

def write_testbench(path, module, chains, clocks, scan_in, scan_out, scan_enable, margin):
    count = len(chains)
    order = chain_bits(module, scan_in)
    lengths = [chains[bit][1] for bit in order]
    parities = [chains[bit][2] for bit in order]
    outputs = [chains[bit][0] for bit in order]
    total = max(lengths) + margin
    lines = [
        "// Scan shift testbench, written by scan_shift.py",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic clock = 1'b0;",
        f"  logic [{count - 1}:0] scan_data = '0;",
        f"  wire [{port_width(module, scan_out) - 1}:0] scan_result;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {total};",
        f"  int length [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};",
        f"  bit inverts [CHAINS] = '{{{', '.join(str(value) for value in parities)}}};",
        f"  int result_bit [CHAINS] = '{{{', '.join(str(bit[1] if bit[1] is not None else 0) for bit in outputs)}}};",
        "",
        "  // Pseudo-random bit of a chain's input stream",
        "  function automatic bit pattern(int chain, int cycle);",
        "    int unsigned hash;",
        "    hash = cycle * 32'h9e3779b1 + chain * 32'h85ebca77 + 32'h27d4eb2f;",
        "    hash = hash ^ (hash >> 15);",
        "    hash = hash * 32'h2c1b3c6d;",
        "    hash = hash ^ (hash >> 12);",
        "    return hash[7];",
        "  endfunction",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for name in module.port_order:
        direction = module.ports.get(name)
        if name in clocks:
            connections.append(f"    .{name}(clock)")
        elif name == scan_enable:
            connections.append(f"    .{name}(1'b1)")
        elif name == scan_in:
            connections.append(f"    .{name}(scan_data)")
        elif name == scan_out:
            connections.append(f"    .{name}(scan_result)")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  int wrong [CHAINS];",
        "  int compared [CHAINS];",
        "  int first_wrong [CHAINS];",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      wrong[chain] = 0;",
        "      compared[chain] = 0;",
        "      first_wrong[chain] = -1;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= length[chain]) begin",
        "          compared[chain]++;",
        "          if (scan_result[result_bit[chain]] !== (pattern(chain, cycle - length[chain]) ^ inverts[chain])) begin",
        "            if (first_wrong[chain] < 0) first_wrong[chain] = cycle;",
        "            wrong[chain]++;",
        "          end",
        "        end",
        "        scan_data[chain] = pattern(chain, cycle);",
        "      end",
        "      #2 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        "      #3;",
        "      if (cycle % 500 == 0) $display(\"SCAN_PROGRESS cycle=%0d of %0d\", cycle, CYCLES);",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"SCAN_RESULT chain=%0d length=%0d compared=%0d wrong=%0d first_wrong=%0d\",",
        "               chain, length[chain], compared[chain], wrong[chain], first_wrong[chain]);",
        "    end",
        "    $display(\"SCAN_DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return total


def port_width(module, name):
    return len(port_bits(module, name))


def run(command, log, timeout, cwd=None):
    say(f"running {os.path.basename(command[0])}, log {log}")
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s")
        except FileNotFoundError:
            raise CheckError(f"missing tool: {command[0]}")
    say(f"{os.path.basename(command[0])} took {time.time() - started:.0f} s")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        for line in tail:
            print(f"  {line}")
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("top", help="module to simulate")
    parser.add_argument("netlists", nargs="+", help="netlists of the module and of the partitions it instantiates")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--clock", action="append", default=[], help="clock port, driven in phase with the others")
    parser.add_argument("--chains", type=int, help="number of chains that the level must have")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--margin", type=int, default=256, help="cycles compared beyond the longest chain")
    parser.add_argument("--gates-open-in-shift", action="store_true",
                        help="fail unless the scan enable drives every clock gate's SE, the macros' gates included")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    arguments = parser.parse_args()

    try:
        for path in arguments.netlists + arguments.model:
            if not os.path.isfile(path):
                raise CheckError(f"missing input: {path}")
        os.makedirs(arguments.out, exist_ok=True)

        say(f"reading {len(arguments.netlists)} netlists")
        modules = {}
        for path in arguments.netlists:
            parse_verilog(path, modules)
        if arguments.top not in modules:
            raise CheckError(f"no module {arguments.top} in the netlists")

        say("reading the kit's Liberty")
        used = set()
        physical = set()
        for module in modules.values():
            for cell_type, _instance, pins in module.instances:
                (used if pins else physical).add(cell_type)
        physical -= used
        cells = parse_liberty(liberty_files("TT"))
        kinds = {name: CellKind(name, cells[name]) for name in used if name in cells}
        macro_names = set()
        for path in arguments.model:
            macro_names.update(re.findall(r"^\s*module\s+(\w+)", read_text(path), flags=re.M))
        unknown = sorted(name for name in used if name not in cells and name not in modules and name not in macro_names)
        if unknown:
            raise CheckError(f"no Liberty cell, netlist module or model for {', '.join(unknown[:6])}")

        # Trace partitions first, so that the top can step over their chains
        summaries = {}
        pending = [arguments.top]
        order = []
        while pending:
            name = pending.pop()
            if name in order:
                order.remove(name)
            order.append(name)
            pending.extend(cell_type for cell_type, _instance, _pins in modules[name].instances if cell_type in modules)
        for name in reversed(order):
            module = modules[name]
            chains = trace_module(module, kinds, summaries, arguments.scan_in, arguments.scan_out)
            summaries[name] = (module, chains)
            say(f"{name}: {len(chains)} chains traced")

        module, chains = summaries[arguments.top]
        failures = []

        # Open every clock gate in shift, also those of the macros, which no chain passes through
        if arguments.gates_open_in_shift:
            for name in reversed(order):
                checked, faults = closed_gates(modules[name], kinds, modules, arguments.scan_enable)
                failures += faults
                say(f"{name}: {checked - len(faults)} of {checked} clock gates and partitions take "
                    f"{arguments.scan_enable} through buffers")
        if arguments.chains is not None and len(chains) != arguments.chains:
            failures.append(f"{len(chains)} chains, not {arguments.chains}")
        print(f"{'chain':>12}  {'scan_out':>12}  {'flops':>6}  {'inverts':>7}  through")
        for start in chain_bits(module, arguments.scan_in):
            end, flops, parity, path = chains[start]
            print(f"{bit_name(start):>12}  {bit_name(end):>12}  {flops:>6}  {'yes' if parity else 'no':>7}  {' '.join(path) or '-'}")
            if start[1] != end[1]:
                failures.append(f"chain from {bit_name(start)} ends at {bit_name(end)}")
            if flops == 0:
                failures.append(f"chain from {bit_name(start)} holds no flop")

        clocks = arguments.clock or [name for name, direction in module.ports.items() if direction == "input" and name.endswith("clk")]
        if not clocks:
            raise CheckError(f"{arguments.top}: no clock port")
        say(f"clocks driven together: {', '.join(clocks)}")

        say("writing cell models from the kit's Liberty")
        cell_models = os.path.join(arguments.out, "cells.v")
        reads = "; ".join(f"read_liberty -ignore_miss_func -overwrite {path}" for path in liberty_files("TT"))
        run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cell_models}"],
            os.path.join(arguments.out, "cells.log"), arguments.timeout)
        defined = set(re.findall(r"^module\s+(\w+)", read_text(cell_models), flags=re.M))
        gates = [name for name in used if name.startswith("ICG")]
        missing = sorted(name for name in used if name in cells and name not in defined and name not in gates)
        if missing:
            raise CheckError(f"no cell model for {', '.join(missing[:6])}")

        testbench = os.path.join(arguments.out, "scan_shift_tb.sv")
        cycles = write_testbench(testbench, module, chains, clocks, arguments.scan_in, arguments.scan_out,
                                 arguments.scan_enable, arguments.margin)

        # Give cells without pins, such as taps, an empty module
        with open(testbench, "a") as handle:
            for name in sorted(physical - defined):
                handle.write(f"module {name};\nendmodule\n")
        say(f"testbench shifts {cycles} cycles")

        build = os.path.join(arguments.out, "obj")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-MULTITOP", "--x-assign", "unique", "--x-initial", "unique",
                   "--top-module", "scan_shift_tb", "-Mdir", build, "--build-jobs", str(arguments.jobs),
                   cell_models, os.path.join(HERE, "clock_gate_cells.v")]
        command += arguments.model + arguments.netlists + [testbench]
        run(command, os.path.join(arguments.out, "verilator.log"), arguments.timeout)

        simulation_log = os.path.join(arguments.out, "simulation.log")
        run([os.path.join(build, "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
            simulation_log, arguments.timeout)

        results = {}
        done = False
        for line in read_text(simulation_log).splitlines():
            if line.startswith("SCAN_RESULT"):
                fields = dict(field.split("=") for field in line.split()[1:])
                results[int(fields["chain"])] = {key: int(value) for key, value in fields.items()}
            elif line.startswith("SCAN_DONE"):
                done = True
            elif line.startswith("SCAN_PROGRESS") or line.startswith("- ") or not line.strip():
                continue
            else:
                failures.append(f"unparsed simulation line: {line.strip()}")
        if not done:
            failures.append("the simulation did not finish")
        for index, start in enumerate(chain_bits(module, arguments.scan_in)):
            result = results.get(index)
            if result is None:
                failures.append(f"no result for chain {index}")
                continue
            if result["compared"] == 0:
                failures.append(f"chain {index}: nothing compared")
            elif result["wrong"]:
                failures.append(f"chain {index}: {result['wrong']} of {result['compared']} bits wrong, "
                                f"first after {result['first_wrong']} cycles")
            else:
                say(f"chain {index}: pattern out after exactly {result['length']} cycles, "
                    f"{result['compared']} bits compared")
    except CheckError as error:
        print(f"scan_shift: {error}")
        print(f"FAIL scan_shift {arguments.top}")
        return 1
    except Exception as error:
        print(f"scan_shift: crashed: {type(error).__name__}: {error}")
        print(f"FAIL scan_shift {arguments.top}")
        return 1

    for failure in failures:
        print(f"scan_shift: {failure}")
    if failures:
        print(f"FAIL scan_shift {arguments.top}: {len(failures)} faults")
        return 1
    print(f"PASS scan_shift {arguments.top}: {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
