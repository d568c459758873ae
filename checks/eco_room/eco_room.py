#!/usr/bin/env python3
# Room for the ECO on the routed base

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION = os.path.join(HERE, "eco_session.tcl")
sys.path.insert(0, os.path.dirname(HERE))
import revisions  # noqa: E402

TOP = revisions.TOP
PARTITIONS = revisions.PARTITIONS
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
VIEW_CORNERS = {"SS": "SS", "FF": "FF"}


class CheckError(Exception):
    pass


def say(text):
    print(f"eco_room: {text}", flush=True)


def level_inputs(root, views, level, mode, corner):
    """Return the netlist, parasitics, constraints and partition views of one session"""
    run = revisions.run(arguments.revision, level)
    inputs = {
        "netlist": os.path.join(root, run, "layout", "final.v"),
        "spef": os.path.join(root, run, "parasitics", f"{corner}.spef"),
        "sdc": os.path.abspath(os.path.join(arguments.sdc_dir, f"{level}_{mode}.sdc")),
        "views": [],
    }
    if level == TOP:
        inputs["views"] = [os.path.join(revisions.database(views, arguments.revision, partition), "routed",
                                        f"{partition}_{VIEW_CORNERS[corner]}.lib") for partition in PARTITIONS]
    missing = [path for path in [inputs["netlist"], inputs["spef"], inputs["sdc"]] + inputs["views"]
               if not os.path.isfile(path)]
    if missing:
        raise CheckError("missing input: " + ", ".join(missing))
    return inputs


def run_session(level, mode, corner, inputs, out, timeout):
    """Measure one level in one mode at one corner and return the parsed result"""
    stem = os.path.join(out, f"{level}_{mode}_{corner}")
    result_file = stem + ".txt"
    log = stem + ".log"
    if os.path.exists(result_file):
        os.remove(result_file)
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update({
        "ECO_LEVEL": level,
        "ECO_CORNER": corner,
        "ECO_RESULT": result_file,
        "ECO_NETLIST": inputs["netlist"],
        "ECO_SPEF": inputs["spef"],
        "ECO_SDC": inputs["sdc"],
        "ECO_VIEWS": " ".join(inputs["views"]),
        "ECO_SLEW_LIMIT": str(arguments.slew_limit),
        "ECO_HOLD_MARGIN": str(arguments.hold_margin),
    })
    say(f"{level} {mode} {corner}: session started, log {log}")
    started = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SESSION], stdout=handle,
                                     stderr=subprocess.STDOUT, env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            return {"error": f"timed out after {timeout} s"}
        except FileNotFoundError:
            return {"error": "missing tool: sta"}
    say(f"{level} {mode} {corner}: session ended after {time.time() - started:.0f} s")
    if not os.path.isfile(result_file):
        return {"error": f"the session wrote no result (exit {process.returncode}), see {log}"}
    result = {"hold_endpoints": {}, "slow_nets": {}, "clock_pins": {}}
    with open(result_file) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            try:
                if key in ("instances", "fixed") and len(fields) == 2:
                    result[key] = int(fields[1])
                elif key in ("setup", "hold") and len(fields) == 2:
                    result[key] = float(fields[1])
                elif key == "hold_endpoint" and len(fields) == 3:
                    result["hold_endpoints"][fields[1]] = float(fields[2])
                elif key == "slow_net" and len(fields) == 3:
                    result["slow_nets"][fields[1]] = float(fields[2])
                elif key == "clock_pin" and len(fields) == 3:
                    result["clock_pins"][fields[1]] = float(fields[2])
                elif key == "done" and len(fields) == 1:
                    result["done"] = True
                elif key == "error":
                    return {"error": " ".join(fields[1:])}
                else:
                    return {"error": f"unparsed line in {result_file}: {line.strip()}"}
            except ValueError:
                return {"error": f"unparsed line in {result_file}: {line.strip()}"}
    if process.returncode != 0:
        return {"error": f"sta exited with {process.returncode}, see {log}"}
    if not result.get("done") or any(key not in result for key in ("instances", "setup", "hold")):
        return {"error": f"the session ended early, see {log}"}
    return result


def level_figures(level, results):
    """Join the sessions of one level: slews at SS, hold at FF, each over both modes"""
    sessions = {(mode, corner): results[(level, mode, corner)] for mode in MODES for corner in CORNERS}
    counts = {result["instances"] for result in sessions.values()}
    if len(counts) != 1:
        raise CheckError(f"{level}: the sessions count different instances: {sorted(counts)}")

    def union(key, corner):
        joined = {}
        for mode in MODES:
            for name, value in sessions[(mode, corner)][key].items():
                joined[name] = max(value, joined.get(name, value)) if key != "hold_endpoints" else \
                    min(value, joined.get(name, value))
        return joined

    instances = counts.pop()
    slow_nets = union("slow_nets", "SS")
    clock_pins = union("clock_pins", "SS")
    hold_fast = union("hold_endpoints", "FF")
    hold_slow = union("hold_endpoints", "SS")
    budget = instances * arguments.budget_pct / 100.0
    needed = len(slow_nets) + len(hold_fast)
    return {
        "level": level,
        "instances": instances,
        "budget": budget,
        "slow_nets_SS": len(slow_nets),
        "clock_pins_SS": len(clock_pins),
        "hold_near_FF": len(hold_fast),
        "hold_near_SS": len(hold_slow),
        "hold_near_both": len(set(hold_fast) | set(hold_slow)),
        "needed": needed,
        "setup_wns_SS": min(sessions[(mode, "SS")]["setup"] for mode in MODES),
        "hold_wns_FF": min(sessions[(mode, "FF")]["hold"] for mode in MODES),
        "hold_wns_SS": min(sessions[(mode, "SS")]["hold"] for mode in MODES),
        "worst_nets": sorted(slow_nets.items(), key=lambda item: -item[1])[:10],
        "worst_clock_pins": sorted(clock_pins.items(), key=lambda item: -item[1])[:10],
        "worst_hold_FF": sorted(hold_fast.items(), key=lambda item: item[1])[:10],
    }


def main():
    global arguments
    parser = argparse.ArgumentParser(description="Measure per level what the ECO revision must change.")
    parser.add_argument("--signoff-dir", default="build/signoff",
                        help="sign-off output root, with RUN/layout/final.v and RUN/parasitics/CORNER.spef")
    parser.add_argument("--views-dir", default="build", help="build root of the partitions' routed Liberty views")
    parser.add_argument("--revision", choices=revisions.REVISIONS, default="base",
                        help="the routed revision that the ECO would start from: picks its runs and views")
    parser.add_argument("--sdc-dir", help="the revision's constraints unless given")
    parser.add_argument("--levels", nargs="+", default=PARTITIONS + [TOP])
    parser.add_argument("--slew-limit", type=float, default=100.0, help="the ECO's max transition, ps")
    parser.add_argument("--hold-margin", type=float, default=5.0, help="extra hold uncertainty of the ECO, ps")
    parser.add_argument("--budget-pct", type=float, default=3.0, help="share of each level's instances the ECO may change")
    parser.add_argument("--out", default="build/checks/eco_room")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    arguments = parser.parse_args()
    if arguments.sdc_dir is None:
        arguments.sdc_dir = revisions.SDC_DIRS[arguments.revision]
    os.makedirs(arguments.out, exist_ok=True)
    say(f"revision {arguments.revision}, constraints in {arguments.sdc_dir}/")

    try:
        tasks = {}
        for level in arguments.levels:
            for mode in MODES:
                for corner in CORNERS:
                    inputs = level_inputs(arguments.signoff_dir, arguments.views_dir, level, mode, corner)
                    tasks[(level, mode, corner)] = inputs
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {key: pool.submit(run_session, *key, inputs, arguments.out, arguments.timeout)
                       for key, inputs in tasks.items()}
            for key, future in futures.items():
                try:
                    results[key] = future.result()
                except Exception as error:
                    results[key] = {"error": f"crashed: {type(error).__name__}: {error}"}
        errors = [f"{' '.join(key)}: {result['error']}" for key, result in results.items() if "error" in result]
        if errors:
            raise CheckError("; ".join(errors))
        figures = [level_figures(level, results) for level in arguments.levels]
    except CheckError as error:
        say(str(error))
        print("FAIL eco_room")
        return 1
    except Exception as error:
        say(f"crashed: {type(error).__name__}: {error}")
        print("FAIL eco_room")
        return 1

    print(f"{'level':<11} {'instances':>9} {'3%':>6} {'nets>100ps SS':>13} {'clock pins>100ps':>16} "
          f"{'hold<5ps FF':>11} {'hold<5ps SS':>11} {'setup WNS SS':>12} {'needed':>7}")
    failures = []
    for row in figures:
        print(f"{row['level']:<11} {row['instances']:>9} {row['budget']:>6.0f} {row['slow_nets_SS']:>13} "
              f"{row['clock_pins_SS']:>16} {row['hold_near_FF']:>11} {row['hold_near_SS']:>11} "
              f"{row['setup_wns_SS']:>12.1f} {row['needed']:>7}")
        if row["needed"] > row["budget"]:
            failures.append(f"{row['level']}: at least {row['needed']} instances to change, "
                            f"over {arguments.budget_pct:g}% ({row['budget']:.0f})")
        if row["clock_pins_SS"] > 0:
            failures.append(f"{row['level']}: {row['clock_pins_SS']} clock pins over {arguments.slew_limit:g} ps "
                            f"in a frozen tree, worst {row['worst_clock_pins'][0][0]}")
    with open(os.path.join(arguments.out, "eco_room.json"), "w") as handle:
        json.dump({"figures": figures, "failures": failures}, handle, indent=2)
    for failure in failures:
        say(failure)
    if failures:
        print(f"FAIL eco_room: {len(failures)} faults")
        return 1
    print("PASS eco_room")
    return 0


if __name__ == "__main__":
    sys.exit(main())
