#!/usr/bin/env python3
# Drop a port from the top module of a gate netlist

import re
import sys

top, port = sys.argv[1], sys.argv[2]
text = sys.stdin.read()

header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if header is None:
    sys.exit(f"drop_port: no module {top}")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"drop_port: {top} has no port {port}")
kept = ", ".join(name for name in ports if name != port)
# Keep the port as an inner wire, so that its drivers stay
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port}")
sys.stdout.write(text)
