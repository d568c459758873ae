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

if len(sys.argv) not in (2, 3) or sys.argv[1] not in FAULTS or (len(sys.argv) == 3 and sys.argv[1] != "close-gate"):
    sys.exit(f"usage: break_netlist.py {'|'.join(FAULTS)} [GATE] < NETLIST > BROKEN")
pattern = FAULTS[sys.argv[1]]

# Close the named gate instead, such as a macro's, which no chain passes through
if len(sys.argv) == 3:
    pattern = re.compile(r"(ICG\w+\s+\\?" + re.escape(sys.argv[2]) + r"\s[^;]*?\.SE\()([^)]*)(\))", re.S)
text = sys.stdin.read()
broken, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
if count != 1:
    sys.exit(f"break_netlist.py: nothing to break for {' '.join(sys.argv[1:])}")
sys.stdout.write(broken)
