#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION = os.path.join(HERE, "flat_session.tcl")
sys.path.insert(0, os.path.dirname(HERE))
sys.path.insert(0, HERE)
import revisions  # noqa: E402
import join_parasitics  # noqa: E402

TOP = revisions.TOP
PARTITIONS = revisions.PARTITIONS
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
CLOCK_PAIRS = sorted((check, start, end) for check in ("setup", "hold")
                     for start, end in (("lite_clk", "core_clk"), ("core_clk", "lite_clk")))


class CheckError(Exception):
    pass


def say(name, text):
    print(f"{name}: {text}", flush=True)


def partition_instances(netlist):
    """Return [(instance, partition)] of the top's netlist, in the order found"""
    found = []
    pattern = re.compile(r"^\s*(" + "|".join(PARTITIONS) + r")\s+(\S+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found.append((match.group(2).lstrip("\\"), match.group(1)))
    if not found:
        raise CheckError(f"no partition instance in {netlist}")
    return found


def level_folder(root, source, revision, level):
    """Sign-off's run of the level, or the level's database in the build"""
    if source == "signoff":
        return os.path.join(root, revisions.run(revision, level))
    return revisions.database(root, revision, level)


def level_inputs(root, source, revision="base"):
    """Return the netlist of each level from sign-off's outputs, the layout's final or its placed netlists"""
    def path(level):
        folder = level_folder(root, source, revision, level)
        if source == "signoff":
            return os.path.join(folder, "layout", "final.v")
        return os.path.join(folder, "6_place.v" if source == "placed" else "final.v")
    netlists = {level: path(level) for level in PARTITIONS + [TOP]}
    missing = [path for path in netlists.values() if not os.path.isfile(path)]
    if missing:
        raise CheckError("missing input: " + ", ".join(missing))
    return netlists


def parasitics_of(root, source, revision, corner, instances):
    """Sign-off writes parasitics for each corner, the layout flow one extraction for all"""
    def path(level):
        folder = level_folder(root, source, revision, level)
        if source == "signoff":
            return os.path.join(folder, "parasitics", f"{corner}.spef")
        return os.path.join(folder, "final.spef")
    return [(instance, path(partition)) for instance, partition in instances] + [("-", path(TOP))]


def join_corner(name, out, corner, parasitics):
    """Write the top's parasitics with the partitions' halves of the nets across their pins"""
    joined = os.path.join(out, "parasitics", f"{corner}.spef")
    os.makedirs(os.path.dirname(joined), exist_ok=True)
    top = [path for instance, path in parasitics if instance == "-"][0]
    partitions = [(instance, path) for instance, path in parasitics if instance != "-"]
    try:
        counts = join_parasitics.join(top, partitions, joined)
    except join_parasitics.JoinError as error:
        raise CheckError(f"{corner}: {error}")
    say(name, f"{corner}: {counts['pins']} partition pins joined to the top's wires on {counts['nets']} nets, "
              f"{joined}")
    if counts["missing"]:
        say(name, f"{corner}: {len(counts['missing'])} partition pins have no net in the partition's parasitics, "
                  f"for example {counts['missing'][0]}")
    return partitions + [("-", joined)], counts


def check_sdc(sdc):
    if not os.path.isfile(sdc):
        raise CheckError(f"missing input: {sdc}")


def run_session(name, out, mode, corner, netlists, instances, parasitics, sdc, routed, figures, timeout):
    """Time one mode at one corner and return the parsed result"""
    result_file = os.path.join(out, f"{mode}_{corner}.txt")
    log = os.path.join(out, f"{mode}_{corner}.log")
    if os.path.exists(result_file):
        os.remove(result_file)
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update({
        "FLAT_CORNER": corner,
        "FLAT_RESULT": result_file,
        "FLAT_NETLISTS": " ".join(netlists[level] for level in PARTITIONS + [TOP]),
        "FLAT_TOP": TOP,
        "FLAT_INSTANCES": " ".join(f"{instance} {partition}" for instance, partition in instances),
        "FLAT_PARASITICS": " ".join(f"{instance} {path}" for instance, path in parasitics),
        "FLAT_SDC": sdc,
        "FLAT_ROUTED": "1" if routed else "0",
        "FLAT_FIGURES": "1" if figures else "0",
    })
    say(name, f"{mode} {corner}: session started, log {log}")
    started = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SESSION], stdout=handle,
                                     stderr=subprocess.STDOUT, env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            return {"error": f"timed out after {timeout} s"}
        except FileNotFoundError:
            return {"error": "missing tool: sta"}
    say(name, f"{mode} {corner}: session ended after {time.time() - started:.0f} s")
    result = {"registers": [], "clock_slews": [], "clocks": {}, "references": {}, "crossings": [], "crossing_worst": {},
              "crossing_register": {}, "clock_pairs": {}}
    if not os.path.isfile(result_file):
        return {"error": f"the session wrote no result (exit {process.returncode}), see {log}"}
    with open(result_file) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            try:
                if key in ("setup", "hold") and len(fields) == 3:
                    result[key] = (float(fields[1]), int(fields[2]))
                elif key == "register" and len(fields) == 6:
                    result["registers"].append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
                elif key == "slew" and len(fields) == 2:
                    result["slew"] = int(fields[1])
                elif key == "clock" and len(fields) == 3:
                    result["clocks"][fields[1]] = float(fields[2])
                elif key == "clock_slew" and len(fields) == 3:
                    result["clock_slews"].append((fields[1], float(fields[2])))
                elif key == "reference" and len(fields) == 6:
                    result["references"][fields[1]] = {"registers": int(fields[2]), "mean_ps": float(fields[3]),
                                                       "pin_ps": float(fields[4]), "pin": fields[5]}
                elif key == "crossing" and len(fields) == 6 and fields[1] in ("setup", "hold"):
                    result["crossings"].append({"check": fields[1], "slack_ps": float(fields[2]), "levels": fields[3],
                                                "start": fields[4], "end": fields[5]})
                elif key in ("crossing_worst", "crossing_register") and len(fields) == 6 \
                        and fields[1] in ("setup", "hold"):
                    result[key][fields[1]] = {"slack_ps": float(fields[2]), "levels": fields[3], "start": fields[4],
                                              "end": fields[5]}
                elif key == "clock_pair" and len(fields) == 7 and fields[1] in ("setup", "hold"):
                    result["clock_pairs"][(fields[1], fields[2], fields[3])] = {
                        "slack_ps": float(fields[4]), "start": fields[5], "end": fields[6]}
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
    if routed and sorted(result["references"]) != ["core_clk", "lite_clk"]:
        return {"error": f"the session set no port reference from the top's own registers, see {log}"}
    if not result.get("done") or "setup" not in result or "hold" not in result or "slew" not in result \
            or len(result["crossing_worst"]) != 2 or len(result["crossing_register"]) != 2 \
            or sorted(result["clock_pairs"]) != CLOCK_PAIRS:
        return {"error": f"the session ended early, see {log}"}
    return result


def run_all(name, root, source, revision, out, sdc_dir, jobs, timeout, figures, corners=CORNERS, modes=MODES):
    """Run every mode and corner; return {(mode, corner): result}"""
    os.makedirs(out, exist_ok=True)
    placed = source == "placed"
    netlists = level_inputs(root, source, revision)
    instances = partition_instances(netlists[TOP])
    say(name, "partitions: " + ", ".join(f"{instance} ({partition})" for instance, partition in instances))
    sdcs = {}
    for mode in modes:
        sdcs[mode] = os.path.join(sdc_dir, f"{TOP}_{mode}.sdc")
        check_sdc(sdcs[mode])

    # Join each corner's parasitics once for both modes
    joined = {}
    for corner in corners:
        parasitics = [] if placed else parasitics_of(root, source, revision, corner, instances)
        missing = [path for _instance, path in parasitics if not os.path.isfile(path)]
        if missing:
            raise CheckError("missing input: " + ", ".join(missing))
        joined[corner] = join_corner(name, out, corner, parasitics)[0] if parasitics else []

    tasks = {}
    for mode in modes:
        for corner in corners:
            tasks[(mode, corner)] = (mode, corner, netlists, instances, joined[corner], os.path.abspath(sdcs[mode]),
                                     not placed)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {key: pool.submit(run_session, name, out, *task, figures, timeout) for key, task in tasks.items()}
        for key, future in futures.items():
            try:
                results[key] = future.result()
            except Exception as error:
                results[key] = {"error": f"crashed: {type(error).__name__}: {error}"}
    return results


def main():
    parser = argparse.ArgumentParser(description="Time the top with its partitions' netlists linked.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--signoff-dir", default="build/signoff",
                        help="sign-off output root, with RUN/layout/final.v and RUN/parasitics/CORNER.spef")
    source.add_argument("--layout-dir", help="build root with LEVEL/FOLDER/final.v and final.spef: "
                                             "the flow's one extraction at every corner, not sign-off figures")
    source.add_argument("--placed-dir", help="build root with LEVEL/FOLDER/6_place.v: placed netlists, no parasitics")
    parser.add_argument("--revision", choices=revisions.REVISIONS, default="base",
                        help="picks each level's database folder and sign-off run, and the default constraints")
    parser.add_argument("--sdc-dir", help="the revision's constraints unless given")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    arguments = parser.parse_args()
    if arguments.sdc_dir is None:
        arguments.sdc_dir = revisions.SDC_DIRS[arguments.revision]

    name = "flat_timing"
    if arguments.placed_dir:
        source, root = "placed", arguments.placed_dir
        label = "placed netlists without parasitics and with ideal clocks: these are not sign-off figures"
    elif arguments.layout_dir:
        source, root = "layout", arguments.layout_dir
        label = "the layout flow's one extraction stands in at both corners: these are not sign-off figures"
    else:
        source, root = "signoff", arguments.signoff_dir
        label = ""
    say(name, f"revision {arguments.revision}, constraints in {arguments.sdc_dir}/")
    try:
        if label:
            say(name, label)
        results = run_all(name, root, source, arguments.revision, arguments.out, arguments.sdc_dir, arguments.jobs,
                          arguments.timeout, False, arguments.corners, arguments.modes)
    except CheckError as error:
        say(name, str(error))
        print("FAIL flat_timing")
        return 1
    except Exception as error:
        say(name, f"crashed: {type(error).__name__}: {error}")
        print("FAIL flat_timing")
        return 1

    failures = []
    rows = []
    print(f"{'mode':<6} {'corner':<6} {'setup WNS (ps)':>15} {'failing':>8} {'hold WNS (ps)':>14} {'failing':>8} "
          f"{'over slew limit':>16}")
    for (mode, corner), result in sorted(results.items()):
        if "error" in result:
            failures.append(f"{mode} {corner}: {result['error']}")
            print(f"{mode:<6} {corner:<6} {'error':>15}")
            continue
        setup, setup_count = result["setup"]
        hold, hold_count = result["hold"]
        print(f"{mode:<6} {corner:<6} {setup:>15.1f} {setup_count:>8} {hold:>14.1f} {hold_count:>8} "
              f"{result['slew']:>16}")
        rows.append({"mode": mode, "corner": corner, "setup_wns_ps": setup, "setup_failing": setup_count,
                     "hold_wns_ps": hold, "hold_failing": hold_count, "slew_violations": result["slew"],
                     "references": result["references"],
                     "crossing_worst": result["crossing_worst"], "crossing_register": result["crossing_register"],
                     "crossings": result["crossings"],
                     "clock_pairs": [{"check": check, "from": start, "to": end, **path}
                                     for (check, start, end), path in sorted(result["clock_pairs"].items())]})
        if setup < 0:
            failures.append(f"{mode} {corner}: setup slack {setup:.1f} ps at {setup_count} endpoints, "
                            f"see {arguments.out}/{mode}_{corner}.txt.setup.rpt")
        if hold < 0:
            failures.append(f"{mode} {corner}: hold slack {hold:.1f} ps at {hold_count} endpoints, "
                            f"see {arguments.out}/{mode}_{corner}.txt.hold.rpt")
        if result["slew"] > 0:
            failures.append(f"{mode} {corner}: {result['slew']} pins over their transition limit, "
                            f"see {arguments.out}/{mode}_{corner}.txt.slew.rpt")

    print("port references, mean clock arrival over the top's own registers:")
    for (mode, corner), result in sorted(results.items()):
        for clock, reference in sorted(result.get("references", {}).items()):
            print(f"  {mode:<6} {corner:<3} {clock:<9} {reference['mean_ps']:8.1f} ps over {reference['registers']:>5} "
                  f"registers, at {reference['pin']} ({reference['pin_ps']:.1f} ps)")

    print("paths through the partitions' pins:")
    crossing_file = os.path.join(arguments.out, "crossings.txt")
    with open(crossing_file, "w") as handle:
        for (mode, corner), result in sorted(results.items()):
            if "error" in result:
                continue
            for check in ("setup", "hold"):
                worst = result["crossing_worst"][check]
                failing = [path for path in result["crossings"] if path["check"] == check]
                between = result["crossing_register"][check]
                print(f"  {mode:<6} {corner:<3} {check:<5} worst {worst['slack_ps']:8.1f} ps ({worst['levels']}), "
                      f"{len(failing)} failing, between registers {between['slack_ps']:.1f} ps "
                      f"({between['start']} to {between['end']})")
                for path in failing:
                    handle.write(f"{mode} {corner} {check} {path['slack_ps']:.3f} {path['levels']} "
                                 f"{path['start']} {path['end']}\n")
                if failing:
                    first = failing[0]
                    failures.append(f"{mode} {corner}: {len(failing)} {check} paths across partition pins fail, "
                                    f"worst {first['slack_ps']:.1f} ps from {first['start']} to {first['end']}, "
                                    f"see {crossing_file}")

    # Skew that the paths between the clocks leave at the pins. A later
    # axil_clk takes slack from setup into clk and from hold into axil_clk, an
    # earlier one the reverse.
    print("paths between the clocks, and the skew of axil_clk against clk that they leave at the pins:")
    skew = {}
    for (mode, corner), result in sorted(results.items()):
        if "error" in result:
            continue
        pairs = result["clock_pairs"]
        slack = {key: pairs[key]["slack_ps"] for key in CLOCK_PAIRS}
        lag = min(slack[("setup", "lite_clk", "core_clk")], slack[("hold", "core_clk", "lite_clk")])
        lead = min(slack[("hold", "lite_clk", "core_clk")], slack[("setup", "core_clk", "lite_clk")])
        skew[(mode, corner)] = (lead, lag)
        print(f"  {mode:<6} {corner:<3} lite to core setup {slack[('setup', 'lite_clk', 'core_clk')]:8.1f} "
              f"hold {slack[('hold', 'lite_clk', 'core_clk')]:7.1f}, core to lite setup "
              f"{slack[('setup', 'core_clk', 'lite_clk')]:8.1f} hold {slack[('hold', 'core_clk', 'lite_clk')]:7.1f} ps: "
              f"axil_clk may lead by {lead:.1f} and lag by {lag:.1f} ps")
    for mode in sorted({mode for mode, _corner in skew}):
        corners = sorted(corner for skew_mode, corner in skew if skew_mode == mode)
        lead = min(skew[(mode, corner)][0] for corner in corners)
        lag = min(skew[(mode, corner)][1] for corner in corners)
        print(f"  {mode:<6} {'/'.join(corners)}: axil_clk may lead clk by {lead:.1f} ps and lag it by {lag:.1f} ps")
        for row in rows:
            if row["mode"] == mode:
                row["axil_clk_lead_ps"] = lead
                row["axil_clk_lag_ps"] = lag

    summary = {"revision": arguments.revision, "sdc_dir": arguments.sdc_dir, "source": label or "sign-off outputs",
               "root": root, "results": rows, "failures": failures}
    with open(os.path.join(arguments.out, "flat_timing.json"), "w") as handle:
        json.dump(summary, handle, indent=2)

    for failure in failures:
        say(name, failure)
    if failures:
        print(f"FAIL flat_timing: {len(failures)} faults")
        return 1
    print("PASS flat_timing" + (" (not sign-off figures)" if label else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
