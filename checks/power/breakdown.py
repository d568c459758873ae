#!/usr/bin/env python3
# Power of a sign-off run by component

import argparse
import csv
import json
import os
import re
import sys
import tomllib

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "fixed"]
COMPONENTS = ["macros", "clock tree", "registers", "logic", "fill and taps", "partitions"]

MACRO_MASTERS = ("fakeram", "fakeregfile")
BLOCK_MASTERS = ("bev_lane", "bev_grid")
PHYSICAL_MASTERS = ("FILLER", "TAPCELL", "DECAP")
STANDARD_CELL = re.compile(r".+_ASAP7_75t_(R|L|SL)$")
REGISTER_MASTER = re.compile(r"(ASYNC_DFF|DFF|DHL|DLL|SDF)")
CLOCK_NAME = re.compile(r"clk(buf|load|net)")

# Port whose access enables each macro clock pin
ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}

# Input and output of the cells that carry a clock on
CLOCK_ARCS = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "ICG": ("CLK", "GCLK")}


class Failure(Exception):
    pass


def say(text):
    print(f"breakdown: {text}", flush=True)


def read_json(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    try:
        with open(path) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def power_check(report, path):
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise Failure(f"{path}: no power check")
    figures = {}
    for name in FIGURES:
        value = power.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            raise Failure(f"{path}: power figure {name} missing")
        figures[name] = float(value)
    return power, figures


def report_figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Failure(f"{path}: figure {name} missing")
    return float(value)


def macro_constants(config_dir, name):
    """power.macro_mw of a run's configuration and the files it includes"""
    constants = {}
    pending = [os.path.join(config_dir, f"{name}.toml")]
    while pending:
        path = pending.pop()
        if not os.path.isfile(path):
            raise Failure(f"missing configuration {path}")
        with open(path, "rb") as handle:
            try:
                config = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                raise Failure(f"{path}: {error}")
        constants.update(config.get("power", {}).get("macro_mw", {}))
        included = config.get("include", [])
        for item in [included] if isinstance(included, str) else included:
            pending.append(os.path.join(os.path.dirname(config_dir.rstrip("/")) or ".", item))
    return constants


def classify(instance, cell):
    if cell.startswith(MACRO_MASTERS):
        return "macros"
    if cell in BLOCK_MASTERS:
        return "partitions"
    if not STANDARD_CELL.match(cell):
        return None
    if cell.startswith(PHYSICAL_MASTERS):
        return "fill and taps"
    if cell.startswith("ICG") or CLOCK_NAME.match(instance.split(".")[-1]):
        return "clock tree"
    if REGISTER_MASTER.match(cell):
        return "registers"
    return "logic"


def read_instances(path):
    """Sum instances.tsv by component, in mW"""
    text = read_text(path)
    lines = text.split("\n")
    if lines[-1] == "":
        lines.pop()
    else:
        raise Failure(f"{path}: last line unterminated")
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path}: header is not {' '.join(HEADER)}")
    sums = {component: dict.fromkeys(PARTS, 0.0) for component in COMPONENTS}
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{number}: {len(fields)} fields: {line[:80]}")
        instance, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: not a number: {line[:80]}")
        if abs(total - internal - switching - leakage) > 1e-6 * abs(total) + 1e-12:
            raise Failure(f"{path}:{number}: total is not the sum of its parts")
        component = classify(instance, cell)
        if component is None:
            raise Failure(f"{path}:{number}: {instance} ({cell}) falls in no class")
        for part, value in zip(PARTS, (internal, switching, leakage)):
            sums[component][part] += value * 1e3
        instances[instance] = (cell, component, internal * 1e3)
    return sums, instances


def traced_clock_cells(netlist_path, ports):
    """Cells that a clock port reaches through buffers, inverters and clock gates"""
    text = read_text(netlist_path).replace("\\", "")
    loads = {}
    cells = {}
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        aliases.setdefault(match.group(2), []).append(match.group(1))
    for match in re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    traced = set()
    pending = list(ports)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pending.extend(aliases.get(net, []))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            for prefix, (input_pin, output_pin) in CLOCK_ARCS.items():
                if master.startswith(prefix) and pin == input_pin and output_pin in pins:
                    traced.add(name)
                    pending.append(pins[output_pin])
    return traced


def liberty_clock_energy(lib_paths, master):
    """Energy in pJ of one edge of each clock pin of a macro, from its Liberty"""
    for path in lib_paths:
        text = read_text(path)
        if not re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(master), text):
            continue
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        voltage = re.search(r"voltage_unit\s*:\s*\"([\d.]+)(\w*)V\"", text)
        if not capacitance or not voltage:
            raise Failure(f"{path}: no capacitance or voltage unit")
        farads = float(capacitance.group(1)) * {"pf": 1e-12, "ff": 1e-15}[capacitance.group(2).lower()]
        volts = float(voltage.group(1)) * {"": 1.0, "m": 1e-3}[voltage.group(2)]
        unit_pj = farads * volts * volts * 1e12
        energies = {}
        for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end() - 1)
            if not re.search(r"\bclock\s*:\s*true", body):
                continue
            values = []
            groups = re.findall(r"\binternal_power\s*\(", body)
            if len(groups) != 1:
                raise Failure(f"{path}: clock pin {match.group(1)} has {len(groups)} internal_power groups")
            for edge in ("rise_power", "fall_power"):
                table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", body)
                if not table:
                    raise Failure(f"{path}: clock pin {match.group(1)} has no {edge}")
                values.append([float(value) for value in table.group(1).split(",")])
            if any(len(set(row)) != 1 for row in values):
                raise Failure(f"{path}: energy of clock pin {match.group(1)} depends on the slew")
            energies[match.group(1)] = (values[0][0] + values[1][0]) / 2 * unit_pj
        if not energies:
            raise Failure(f"{path}: {master} has no clock pin with internal power")
        return energies
    raise Failure(f"no Liberty of {master} among {', '.join(lib_paths) or 'no files'}")


def group_body(text, brace):
    depth = 0
    for position in range(brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[brace:position + 1]
    raise Failure("unbalanced braces in Liberty")


def read_activity(path):
    activity = {}
    for line in read_text(path).splitlines():
        match = re.match(r"set \"::so::activity\((.*)\)\" \{(\S+) (\S+)\}$", line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def clock_pins(run_dir, instances, figures, period_ns):
    """Clock-pin power of each macro kind and the share spent on cycles without an access"""
    macros = {}
    for instance, (cell, component, internal) in instances.items():
        if component == "macros":
            macros.setdefault(cell, []).append((instance, internal))
    if not macros:
        return {}
    power_dir = os.path.join(run_dir, "power")
    lib_paths = sorted(os.path.join(power_dir, name) for name in os.listdir(power_dir)
                       if name.startswith("macro") and name.endswith(".lib"))
    activity = read_activity(os.path.join(run_dir, "activity", "activity.tcl"))
    seconds = figures["workload_ns"] * 1e-9
    cycles = figures["workload_ns"] / period_ns
    kinds = {}
    for cell, members in sorted(macros.items()):
        energies = liberty_clock_energy(lib_paths, cell)
        kind = {"macros": len(members), "pins": 0, "edges": 0.0, "pin_cycles": 0.0, "accessed_pin_cycles": 0.0,
                "energy_pj": {pin: round(energy, 6) for pin, energy in energies.items()},
                "clock_pin_mw": 0.0, "idle_mw": 0.0, "liberty_internal_mw": sum(value for _, value in members)}
        for instance, _ in members:
            for pin, energy in energies.items():
                if pin not in ENABLES:
                    raise Failure(f"{cell}: no access enable known for clock pin {pin}")
                for name in (pin, ENABLES[pin]):
                    if f"{instance}.{name}" not in activity:
                        raise Failure(f"no activity for {instance}.{name}")
                rate = activity[f"{instance}.{pin}"][0]
                accessed = activity[f"{instance}.{ENABLES[pin]}"][1] * cycles
                edges = rate * seconds
                kind["pins"] += 1
                kind["edges"] += edges
                kind["pin_cycles"] += cycles
                kind["accessed_pin_cycles"] += accessed
                kind["clock_pin_mw"] += energy * rate * 1e-9
                kind["idle_mw"] += energy * max(0.0, edges - 2 * accessed) / seconds * 1e-9
        if kind["clock_pin_mw"] > kind["liberty_internal_mw"] * (1 + 1e-6):
            raise Failure(f"{cell}: clock pins {kind['clock_pin_mw']:.3f} mW exceed the macros' internal "
                          f"power {kind['liberty_internal_mw']:.3f} mW")
        kinds[cell] = kind
    return kinds


def partition_runs(report, run_dir, path):
    """Sign-off run of each partition that the top counts, from its levels check"""
    runs = {}
    for item in report.get("checks", {}).get("levels", {}).get("items", []):
        match = re.search(r"(\S+)/report\.json", item.get("text", ""))
        if not match:
            raise Failure(f"{path}: levels item {item.get('name')} names no run")
        runs[item["name"]] = os.path.join(os.path.dirname(os.path.abspath(run_dir)),
                                          os.path.basename(match.group(1)))
    return runs


def compare(label, measured, reported, tolerance, failures):
    difference = measured - reported
    mark = "ok" if abs(difference) <= tolerance else "FAIL"
    if mark == "FAIL":
        failures.append(f"{label}: {measured:.4f} against {reported:.4f} mW")
    return f"  {label:<34} {measured:10.4f} {reported:10.4f} {difference:+10.4f}  {mark}"


def breakdown(run_dir, arguments, cache):
    """Components of one run, checked against its report"""
    run_dir = os.path.abspath(run_dir)
    if run_dir in cache:
        return cache[run_dir]
    name = os.path.basename(run_dir)
    report_path = os.path.join(run_dir, "report.json")
    report = read_json(report_path)
    power, figures = power_check(report, report_path)
    period_ns = report_figure(report, "period_ns", report_path)
    tile_cycles = report_figure(report, "bench_tile_cycles", report_path)
    sums, instances = read_instances(os.path.join(run_dir, "power", "instances.tsv"))
    tolerance = arguments.tolerance_mw
    failures = []

    # Macros' constant power from the configuration
    constants = macro_constants(arguments.config_dir, name)
    counts = {}
    for cell, component, _ in instances.values():
        counts[cell] = counts.get(cell, 0) + 1
    for cell, count in counts.items():
        if cell.startswith(MACRO_MASTERS):
            sums["macros"]["fixed"] += count * float(constants.get(cell, 0.0))

    # Partitions counted with their own runs
    partitions = {}
    if counts.keys() & set(BLOCK_MASTERS):
        runs = partition_runs(report, run_dir, report_path)
        for master in BLOCK_MASTERS:
            if master not in counts:
                continue
            if master not in runs:
                raise Failure(f"{report_path}: no run named for the partition {master}")
            partition = breakdown(runs[master], arguments, cache)
            note = re.compile(r"each %s counts with the ([\d.]+) mW of its own run" % master)
            noted = [float(found.group(1)) for found in map(note.search, power.get("notes", [])) if found]
            if not noted:
                raise Failure(f"{report_path}: no note of the power that each {master} counts with")
            digits = len(str(noted[0]).split(".")[1])
            if round(partition["figures"]["power_mw"], digits) != noted[0]:
                failures.append(f"{master} counts with {noted[0]} mW, its run {partition['name']} gives "
                                f"{partition['figures']['power_mw']:.4f} mW")
            partitions[master] = {"run": partition["name"], "copies": counts[master], "result": partition}
            sums["partitions"]["fixed"] += counts[master] * partition["figures"]["power_mw"]

    # Sums against the report
    liberty = {part: sum(sums[component][part] for component in COMPONENTS) for part in PARTS[:3]}
    total = sum(sum(parts.values()) for parts in sums.values())
    lines = [f"  {'figure':<34} {'instances':>10} {'report':>10} {'difference':>10}"]
    for part in PARTS[:3]:
        lines.append(compare(f"{part}_power_mw", liberty[part], figures[f"{part}_power_mw"], tolerance, failures))
    for component, figure in (("clock tree", "clock"), ("registers", "sequential"), ("logic", "combinational")):
        lines.append(compare(f"{figure}_power_mw ({component})", sum(sums[component].values()),
                             figures[f"{figure}_power_mw"], tolerance, failures))
    lines.append(compare("macro_power_mw (with partitions)",
                         sum(sums["macros"].values()) + sum(sums["partitions"].values()),
                         figures["macro_power_mw"], tolerance, failures))
    lines.append(compare("power_mw", total, figures["power_mw"], tolerance, failures))
    lines.append(compare("workload_energy_nj / workload_ns", figures["workload_energy_nj"] * 1e3
                         / figures["workload_ns"], figures["power_mw"], tolerance, failures))
    if sum(sums["fill and taps"].values()) > tolerance:
        failures.append(f"fill and taps draw {sum(sums['fill and taps'].values()):.4f} mW")

    # Clock-tree rule against the netlist
    ports = [item["name"].split("/", 1)[1] for item in power.get("items", [])
             if item.get("name", "").startswith("period/")]
    if not ports:
        raise Failure(f"{report_path}: the power check names no clock")
    traced = traced_clock_cells(os.path.join(run_dir, "layout", "final.v"), ports)
    named = {instance.replace("\\", "") for instance, (_, component, _) in instances.items()
             if component == "clock tree"}
    for label, extra in (("on a clock net but not in the clock tree", traced - named),
                         ("in the clock tree but on no clock net", named - traced)):
        if extra:
            failures.append(f"{len(extra)} cells {label}: {' '.join(sorted(extra)[:5])}")
    lines.append(f"  clock tree: {len(named)} cells by name, {len(traced)} traced from {', '.join(ports)}")

    # Tiles of the workload run
    bench_log = read_text(os.path.join(run_dir, "activity", "run.log"))
    tiles = re.search(r"\[workload\] (\d+) tiles checked", bench_log)
    if not tiles:
        raise Failure(f"{run_dir}/activity/run.log: no tile count")
    tiles = int(tiles.group(1))

    kinds = clock_pins(run_dir, instances, figures, period_ns)
    result = {"name": name, "path": run_dir, "figures": figures, "period_ns": period_ns, "tiles": tiles,
              "tile_cycles": tile_cycles, "own": sums, "partitions": partitions, "clock_pins": kinds,
              "checks": lines, "failures": failures}
    result["whole"] = whole(result)
    result["clock_pins_whole"] = whole_clock_pins(result)
    result["energy"] = {
        "workload_nj": figures["workload_energy_nj"],
        "per_tile_nj": figures["workload_energy_nj"] / tiles,
        "steady_tile_nj": figures["power_mw"] * tile_cycles * period_ns * 1e-3,
    }
    cache[run_dir] = result
    return result


def whole(result):
    """Components with each partition's own components in place of its total"""
    sums = {component: dict(parts) for component, parts in result["own"].items()}
    sums["partitions"] = dict.fromkeys(PARTS, 0.0)
    for entry in result["partitions"].values():
        for component, parts in entry["result"]["whole"].items():
            for part, value in parts.items():
                sums[component][part] += entry["copies"] * value
    return sums


def whole_clock_pins(result):
    kinds = {cell: dict(kind) for cell, kind in result["clock_pins"].items()}
    for entry in result["partitions"].values():
        for cell, kind in entry["result"]["clock_pins_whole"].items():
            total = kinds.setdefault(cell, {key: (0 if isinstance(value, (int, float)) else value)
                                            for key, value in kind.items()})
            for key, value in kind.items():
                if isinstance(value, (int, float)):
                    total[key] += entry["copies"] * value
    return kinds


def print_result(result):
    figures = result["figures"]
    say(f"{result['name']}: {figures['power_mw']:.2f} mW over {figures['workload_ns']:.1f} ns "
        f"of the workload ({result['path']})")
    for line in result["checks"]:
        print(line)
    for entry in result["partitions"].values():
        print(f"  {entry['copies']} x {entry['run']} at {entry['result']['figures']['power_mw']:.4f} mW")
    views = [("own cells", result["own"])]
    if result["partitions"]:
        views.append(("with the partitions' components", result["whole"]))
    for title, sums in views:
        print(f"  {title}, mW:")
        print(f"  {'component':<14}" + "".join(f"{part:>11}" for part in PARTS) + f"{'total':>11}{'share':>8}")
        for component in COMPONENTS:
            parts = sums[component]
            if not any(parts.values()) and component in ("partitions", "macros"):
                continue
            total = sum(parts.values())
            print(f"  {component:<14}" + "".join(f"{parts[part]:11.3f}" for part in PARTS)
                  + f"{total:11.3f}{100 * total / figures['power_mw']:7.1f}%")
    for cell, kind in sorted(result["clock_pins_whole"].items()):
        energies = ", ".join(f"{pin} {energy:.3f} pJ" for pin, energy in kind["energy_pj"].items())
        print(f"  {cell}: {plural(kind['macros'], 'macro')}, {plural(kind['pins'], 'clock pin')} ({energies} an edge), "
              f"{kind['edges'] / kind['pins']:.0f} edges a pin: {kind['clock_pin_mw']:.3f} mW "
              f"({100 * kind['clock_pin_mw'] / figures['power_mw']:.1f}%); accessed on "
              f"{kind['accessed_pin_cycles']:.0f} of {kind['pin_cycles']:.0f} pin-cycles "
              f"({100 * kind['accessed_pin_cycles'] / kind['pin_cycles']:.1f}%), {kind['idle_mw']:.3f} mW "
              f"on edges without an access")
    energy = result["energy"]
    print(f"  energy: {energy['workload_nj']:.2f} nJ over the run's {result['tiles']} tiles, "
          f"{energy['per_tile_nj']:.2f} nJ a tile; {energy['steady_tile_nj']:.2f} nJ in a steady "
          f"{result['tile_cycles']:.0f}-cycle tile at the run's average power")


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def write_outputs(results, out):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "components.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "scope", "component"] + [f"{part}_mw" for part in PARTS] + ["total_mw", "share_pct"])
        for result in results:
            scopes = [("own", result["own"])] + ([("whole", result["whole"])] if result["partitions"] else [])
            for scope, sums in scopes:
                for component in COMPONENTS:
                    if component == "partitions" and (scope == "whole" or not result["partitions"]):
                        continue
                    total = sum(sums[component].values())
                    writer.writerow([result["name"], scope, component]
                                    + [f"{sums[component][part]:.4f}" for part in PARTS]
                                    + [f"{total:.4f}", f"{100 * total / result['figures']['power_mw']:.2f}"])
    with open(os.path.join(out, "clock_pins.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "macro", "macros", "clock_pins", "edges", "clock_pin_mw", "share_pct",
                         "accessed_pin_cycles", "pin_cycles", "accessed_pct", "idle_mw"])
        for result in results:
            for cell, kind in sorted(result["clock_pins_whole"].items()):
                writer.writerow([result["name"], cell, kind["macros"], kind["pins"], f"{kind['edges']:.0f}",
                                 f"{kind['clock_pin_mw']:.4f}",
                                 f"{100 * kind['clock_pin_mw'] / result['figures']['power_mw']:.2f}",
                                 f"{kind['accessed_pin_cycles']:.0f}", f"{kind['pin_cycles']:.0f}",
                                 f"{100 * kind['accessed_pin_cycles'] / kind['pin_cycles']:.2f}",
                                 f"{kind['idle_mw']:.4f}"])
    summary = {}
    for result in results:
        summary[result["name"]] = {
            "figures": result["figures"], "tiles": result["tiles"], "tile_cycles": result["tile_cycles"],
            "energy": result["energy"], "own": result["own"], "whole": result["whole"],
            "partitions": {master: {"run": entry["run"], "copies": entry["copies"]}
                           for master, entry in result["partitions"].items()},
            "clock_pins": result["clock_pins_whole"], "failures": result["failures"],
        }
    with open(os.path.join(out, "breakdown.json"), "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)


def main():
    parser = argparse.ArgumentParser(description="Split the power of sign-off runs by component.")
    parser.add_argument("runs", nargs="+", help="run names under --signoff-dir, or run folders")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--config-dir", default="signoff", help="folder of the runs' configurations")
    parser.add_argument("--tolerance-mw", type=float, default=0.001)
    parser.add_argument("--out", default="build/checks/power")
    arguments = parser.parse_args()

    cache = {}
    results = []
    failed = []
    for run in arguments.runs:
        run_dir = run if os.sep in run else os.path.join(arguments.signoff_dir, run)
        try:
            result = breakdown(run_dir, arguments, cache)
        except (Failure, OSError) as error:
            say(f"{run}: FAIL: {error}")
            failed.append(run)
            continue
        print_result(result)
        for entry in result["partitions"].values():
            if entry["result"]["failures"]:
                result["failures"].append(f"partition run {entry['run']} failed")
        for failure in result["failures"]:
            say(f"{run}: FAIL: {failure}")
        if result["failures"]:
            failed.append(run)
        results.append(result)

    write_outputs(results, arguments.out)
    say(f"wrote {arguments.out}/breakdown.json, components.csv and clock_pins.csv")
    if failed:
        say(f"FAIL: {' '.join(failed)}")
        return 1
    say(f"PASS: {plural(len(results), 'run')}, sums within {arguments.tolerance_mw} mW of each report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
