#!/usr/bin/env python3
# Broken copy of a sign-off run for the breakdown's fault test

import argparse
import json
import os
import shutil
import sys

FAULTS = ["intact", "truncated", "total", "unclassified"]


def say(text):
    print(f"break_run: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Copy a sign-off run with one fault in its power files.")
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("source", help="run folder")
    parser.add_argument("copy", help="new run folder, named as the source run")
    arguments = parser.parse_args()
    source = os.path.abspath(arguments.source)
    copy = arguments.copy
    if os.path.basename(os.path.normpath(copy)) != os.path.basename(source):
        parser.error("the copy must have the source run's name, which selects its configuration")

    # Link the large folders and files, copy what the fault changes
    if os.path.exists(copy):
        shutil.rmtree(copy)
    os.makedirs(os.path.join(copy, "power"))
    for folder in ("activity", "layout"):
        os.symlink(os.path.join(source, folder), os.path.join(copy, folder))
    for name in os.listdir(os.path.join(source, "power")):
        if name != "instances.tsv":
            os.symlink(os.path.join(source, "power", name), os.path.join(copy, "power", name))
    with open(os.path.join(source, "report.json")) as handle:
        report = json.load(handle)
    with open(os.path.join(source, "power", "instances.tsv")) as handle:
        instances = handle.read()

    if arguments.fault == "truncated":
        cut = len(instances) // 2
        say(f"instances.tsv cut after {cut} of {len(instances)} characters")
        instances = instances[:cut]
    elif arguments.fault == "total":
        figure = report["checks"]["power"]["figures"]["power_mw"]
        say(f"power_mw raised by 0.01 mW to {figure['value'] + 0.01:.4f}")
        figure["value"] += 0.01
    elif arguments.fault == "unclassified":
        lines = instances.split("\n")
        for number, line in enumerate(lines):
            fields = line.split("\t")
            if len(fields) == 6 and fields[1].startswith(("NAND", "NOR", "AND", "OR")):
                say(f"line {number + 1}: {fields[0]} changed from {fields[1]} to NAND2x1_OTHERKIT")
                fields[1] = "NAND2x1_OTHERKIT"
                lines[number] = "\t".join(fields)
                break
        else:
            say("no gate to rename")
            return 1
        instances = "\n".join(lines)
    else:
        say("no fault")

    with open(os.path.join(copy, "report.json"), "w") as handle:
        json.dump(report, handle)
    with open(os.path.join(copy, "power", "instances.tsv"), "w") as handle:
        handle.write(instances)
    return 0


if __name__ == "__main__":
    sys.exit(main())
