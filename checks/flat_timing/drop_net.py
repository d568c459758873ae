#!/usr/bin/env python3
# Copy of a SPEF file without one net

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF file without the section of one net.")
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("net", help="the net's name, as the name map gives it")
    arguments = parser.parse_args()

    # Find the net's index in the name map
    token = arguments.net
    with open(arguments.spef) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                break
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*") and fields[1] == arguments.net:
                token = fields[0]
                break

    # Copy every section but that net's
    dropped = 0
    skipping = False
    with open(arguments.spef) as handle, open(arguments.out, "w") as out:
        for line in handle:
            if line.startswith("*D_NET"):
                skipping = line.split()[1] == token
                dropped += skipping
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    if dropped != 1:
        print(f"drop_net: {arguments.net} has {dropped} sections in {arguments.spef}")
        return 1
    print(f"drop_net: wrote {arguments.out} without {arguments.net} ({token})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
