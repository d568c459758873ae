#!/usr/bin/env python3
# Swap one gate of a netlist for another of the same pins

import re
import sys

text = sys.stdin.read()
# Turn the first AND2x2 into an OR2x2
gate = re.compile(r"\bAND2x2_ASAP7_75t_(L|SL)\b")
found = gate.search(text)
if found is None:
    sys.exit("swap_gate: no AND2x2 gate in the netlist")
text = text[:found.start()] + "OR2x2_ASAP7_75t_" + found.group(1) + text[found.end():]
line = text.count("\n", 0, found.start()) + 1
print(f"swap_gate: AND2x2 at line {line} is now OR2x2", file=sys.stderr)
sys.stdout.write(text)
