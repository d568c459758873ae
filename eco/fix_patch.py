#!/usr/bin/env python3
"""Functional patch for a routed database

Finds the gates that a changed register needs from the new synthesized
netlist, and writes them as a Tcl patch for eco/fix.tcl. Where a net of the
new cone has the same structure as a net of the old synthesized netlist down
to registers and ports, and the old net's driver still stands in the routed
netlist with the same function, that net is reused instead of copied.
"""

import argparse
import fnmatch
import hashlib
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC", "fakeram", "fakeregfile")


def read_netlist(path):
    """Return the cells of a flat gate netlist as {name: (master, {pin: net})}."""
    text = open(path).read()
    start = text.find("module ")
    if start < 0:
        sys.exit(f"fix_patch: no module in {path}")
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    for match in pattern.finditer(text, start):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[unescape(name)] = (master, {pin: unescape(net) for pin, net in pin_pattern.findall(body)})
    if not cells:
        sys.exit(f"fix_patch: no cell read from {path}")
    return cells


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def register_name(name):
    return re.sub(r"\$.*$", "", name)


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def function(master):
    return re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", master)


class Netlist:
    def __init__(self, path):
        self.cells = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
        self.registers = {register_name(name): name for name, (master, _) in self.cells.items()
                          if is_sequential(master) and not master.startswith(("ICG", "fakeram", "fakeregfile"))}
        self.memo = {}

    def signature(self, net):
        """Structure of a net's fan-in, down to registers and ports."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.memo[current] = "port " + current
                stack.pop()
                continue
            name, pin = source
            master, pins = self.cells[name]
            if is_sequential(master):
                self.memo[current] = f"register {register_name(name)}/{pin}"
                stack.pop()
                continue
            inputs = [(p, n) for p, n in pins.items() if p not in OUTPUTS]
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            key = (function(master), pin, sorted((p, self.memo[n]) for p, n in inputs))
            self.memo[current] = hashlib.sha1(repr(key).encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-synth", required=True, help="synthesized netlist that the routed database was built from")
    parser.add_argument("--new-synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--register", action="append", required=True, help="changed register, glob on its RTL name")
    parser.add_argument("--prefix", default="fix_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sys.setrecursionlimit(10000)
    old = Netlist(arguments.old_synth)
    new = Netlist(arguments.new_synth)
    routed = Netlist(arguments.routed)
    print(f"fix_patch: read {len(old.cells)}, {len(new.cells)} and {len(routed.cells)} cells")

    # Index the old netlist's nets by structure
    old_nets = {}
    for net in old.driver:
        old_nets.setdefault(old.signature(net), net)

    # Find the changed registers
    changed = sorted(name for name in new.registers
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.register))
    if not changed:
        sys.exit("fix_patch: no register matches " + " ".join(arguments.register))
    for name in changed:
        if name not in routed.registers:
            sys.exit(f"fix_patch: register {name} is not in the routed netlist")

    # Map a net of the new netlist to a net of the routed one, or None
    def routed_net(net):
        source = new.driver.get(net)
        if source is None:
            return net if any(net in pins.values() for _, pins in routed.cells.values()) else None
        name, pin = source
        master = new.cells[name][0]
        if is_sequential(master):
            target = routed.registers.get(register_name(name))
            return routed.cells[target][1].get(pin) if target else None
        old_net = old_nets.get(new.signature(net))
        if old_net is None:
            return None
        old_name, old_pin = old.driver[old_net]
        if old_name not in routed.cells:
            return None
        routed_master, routed_pins = routed.cells[old_name]
        if function(routed_master) != function(old.cells[old_name][0]):
            return None
        return routed_pins.get(old_pin)

    # Copy each cone, stopping at nets that the routed database has
    cells = {}
    nets = {}
    reused = {}
    order = []

    def place_net(net):
        if net in nets:
            return nets[net]
        if net in ("1'b0", "1'b1") or "'" in net:
            sys.exit(f"fix_patch: constant {net} in a cone, which this script does not tie")
        existing = routed_net(net)
        if existing is not None:
            nets[net] = ("existing", existing)
            reused[net] = existing
            return nets[net]
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"fix_patch: net {net} has no driver and is not in the routed netlist")
        name, pin = source
        master, pins = new.cells[name]
        if is_sequential(master):
            sys.exit(f"fix_patch: register {name} is missing from the routed netlist")
        new_name = f"{arguments.prefix}cell_{len(cells)}"
        nets[net] = ("new", f"{arguments.prefix}net_{len(cells)}")
        cells[name] = new_name
        connections = []
        for input_pin, input_net in pins.items():
            if input_pin in OUTPUTS:
                continue
            connections.append((input_pin, place_net(input_net)))
        connections.append((pin, nets[net]))
        order.append((new_name, master, connections))
        return nets[net]

    rewired = []
    for name in changed:
        d_net = new.cells[new.registers[name]][1]["D"]
        rewired.append((routed.registers[name], "D", place_net(d_net)))

    # Write the patch
    with open(arguments.out, "w") as handle:
        handle.write("# Generated by eco/fix_patch.py\n")
        handle.write(f"# registers: {' '.join(changed)}\n")
        handle.write("set fix_cells {\n")
        for new_name, master, connections in order:
            pins = " ".join("{%s %s {%s}}" % (pin, kind, net) for pin, (kind, net) in connections)
            handle.write(f"  {{{new_name} {master} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set fix_registers {\n")
        for register, pin, (kind, net) in rewired:
            handle.write(f"  {{{{{register}}} {pin} {kind} {{{net}}}}}\n")
        handle.write("}\n")

    print(f"fix_patch: {len(changed)} registers changed: {' '.join(changed)}")
    print(f"fix_patch: {len(order)} cells to add, {len(reused)} nets of the routed database reused")
    for new_name, master, _ in order:
        print(f"fix_patch:   {new_name} {master}")


if __name__ == "__main__":
    main()
