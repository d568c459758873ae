#!/usr/bin/env python3
# Earliest launch at the grid's update ports, from flat timing of a routed top

import argparse
import os
import statistics
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
FLAT = os.path.join(os.path.dirname(HERE), "checks", "flat_timing")
sys.path.insert(0, FLAT)
sys.path.insert(0, os.path.dirname(FLAT))
import flat_timing  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Measure the earliest arrival at the grid's upd_ pins against the "
                                                 "mean clock arrival of the grid's registers, flat at one corner.")
    parser.add_argument("--revision", required=True, choices=flat_timing.revisions.REVISIONS)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--corner", default="FF", choices=flat_timing.CORNERS)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    name = "upd_launch"
    os.makedirs(arguments.out, exist_ok=True)
    result_file = os.path.join(arguments.out, f"upd_{arguments.corner}.txt")
    if os.path.exists(result_file):
        os.remove(result_file)
    wrapper = os.path.join(arguments.out, "session.tcl")
    with open(wrapper, "w") as handle:
        handle.write(f"source {flat_timing.SESSION}\nsource {os.path.join(HERE, 'upd_launch.tcl')}\n")
    os.environ["UPD_RESULT"] = result_file
    flat_timing.SESSION = wrapper
    try:
        netlists = flat_timing.level_inputs(arguments.signoff_dir, "signoff", arguments.revision)
        instances = flat_timing.partition_instances(netlists[flat_timing.TOP])
        parasitics = flat_timing.parasitics_of(arguments.signoff_dir, "signoff", arguments.revision, arguments.corner,
                                               instances)
        joined = flat_timing.join_corner(name, arguments.out, arguments.corner, parasitics)[0]
        sdc = os.path.abspath(os.path.join(arguments.sdc_dir, f"{flat_timing.TOP}_func.sdc"))
        flat_timing.check_sdc(sdc)
    except flat_timing.CheckError as error:
        print(f"{name}: {error}")
        print("FAIL upd_launch")
        return 1
    session = flat_timing.run_session(name, arguments.out, "func", arguments.corner, netlists, instances, joined, sdc,
                                      True, True, arguments.timeout)
    if "error" in session:
        print(f"{name}: flat session: {session['error']}")
        print("FAIL upd_launch")
        return 1

    # Read the measurement
    if not os.path.isfile(result_file):
        print(f"{name}: no result in {result_file}")
        print("FAIL upd_launch")
        return 1
    reference = None
    launches = {}
    done = False
    with open(result_file) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "reference" and len(fields) == 3:
                reference = (int(fields[1]), float(fields[2]))
            elif fields and fields[0] == "port" and len(fields) == 3:
                launches[fields[1]] = float(fields[2])
            elif fields and fields[0] == "done" and len(fields) == 2:
                done = int(fields[1]) == len(launches)
            else:
                print(f"{name}: unparsed line: {line.strip()}")
                print("FAIL upd_launch")
                return 1
    if reference is None or not launches or not done:
        print(f"{name}: the measurement ended early, see {result_file}")
        print("FAIL upd_launch")
        return 1

    ordered = sorted(launches.items(), key=lambda item: item[1])
    values = [value for _pin, value in ordered]
    print(f"{name}: {arguments.revision} at {arguments.corner}, reference {reference[1]:.1f} ps over "
          f"{reference[0]} grid registers")
    print(f"{name}: earliest arrival behind {len(values)} upd_ pins, from the reference: "
          f"least {values[0]:.1f} ps at {ordered[0][0]}, 1st percentile {values[len(values) // 100]:.1f} ps, "
          f"median {statistics.median(values):.1f} ps")
    print(f"PASS upd_launch, least {values[0]:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
