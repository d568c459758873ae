#!/usr/bin/env python3
# Broken copies of a partition's netlist for the macro clock figures' fault runs

import argparse
import re
import sys

import figures


def statement(text, name):
    """Start and end of the instance statement of one cell"""
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        raise figures.CheckError(f"no instance {name}")
    return match.start(), text.index(";", match.end())


def main():
    parser = argparse.ArgumentParser(description="Bypass one macro clock gate and rename another macro's buffer.")
    parser.add_argument("netlist")
    parser.add_argument("level")
    parser.add_argument("out")
    arguments = parser.parse_args()
    try:
        pins = [entry for entry in figures.macro_clocks(arguments.netlist, arguments.level) if entry[2] and entry[3]]
        if len(pins) < 2:
            raise figures.CheckError(f"fewer than two gated macro clock pins in {arguments.netlist}")
        with open(arguments.netlist) as handle:
            text = handle.read()

        # Feed the first macro pin from its gate's clock, around the gate
        macro, pin, gate, _buffers = pins[0]
        begin, end = statement(text, gate)
        clock = re.search(r"\.CLK\(([^)]*)\)", text[begin:end])
        if clock is None:
            raise figures.CheckError(f"no clock on {gate}")
        begin, end = statement(text, macro)
        wired = re.subn(r"(\." + pin + r"\()([^)]*)(\))", lambda match: match.group(1) + clock.group(1) + match.group(3),
                        text[begin:end], count=1)
        if wired[1] != 1:
            raise figures.CheckError(f"cannot rewire {macro}/{pin}")
        text = text[:begin] + wired[0] + text[end:]
        print(f"break_clocks: {macro}/{pin} fed from {clock.group(1)}, around {gate}")

        # Rename the buffer of the second, which sign-off's netlist still names as before
        buffer = pins[1][3][-1]
        begin, end = statement(text, buffer)
        text = text[:begin] + text[begin:end].replace(buffer, buffer + "_renamed", 1) + text[end:]
        print(f"break_clocks: {buffer} renamed")
    except (OSError, figures.CheckError) as error:
        print(f"break_clocks: {error}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
