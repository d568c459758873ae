#!/usr/bin/env python3
# Broken netlists for the scan shift's own fault runs

import re
import sys

FAULTS = {
    # Tie the scan input of the first scan flop low, which cuts its chain
    "cut-chain": re.compile(r"(SDFH\w+\s+[^;]*?\.SI\()([^)]*)(\))", re.S),
    # Tie the test enable of the first clock gate low, so that its registers
    # shift only while the functional enable happens to be high
    "close-gate": re.compile(r"(ICG\w+\s+[^;]*?\.SE\()([^)]*)(\))", re.S),
}

if len(sys.argv) != 2 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: break_netlist.py {'|'.join(FAULTS)} < NETLIST > BROKEN")
text = sys.stdin.read()
broken, count = FAULTS[sys.argv[1]].subn(r"\g<1>1'b0\g<3>", text, count=1)
if count != 1:
    sys.exit(f"break_netlist.py: nothing to break for {sys.argv[1]}")
sys.stdout.write(broken)
