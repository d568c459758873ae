#!/usr/bin/env python3
# Static IR drop of the top with the partitions fed along their pins

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION = os.path.join(HERE, "top_ir_session.tcl")
TCL_WORD = re.compile(r'"((?:[^"\\]|\\.)*)"')


class CheckError(Exception):
    pass


def say(text):
    print(f"top_ir: {text}", flush=True)


def tcl_words(text):
    """The quoted words of a Tcl list, with their backslashes taken out"""
    return [re.sub(r"\\(.)", r"\1", word) for word in TCL_WORD.findall(text)]


def signoff_inputs(ir_dir, rail):
    """Read the per-instance power, layer resistances and supply from sign-off's run of one rail"""
    path = os.path.join(ir_dir, f"{rail}.tcl")
    if not os.path.isfile(path):
        raise CheckError(f"missing input: {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set ::so::(watts|ohms|volts) (.*)$", line)
            if match:
                found[match.group(1)] = tcl_words(match.group(2))
    if sorted(found) != ["ohms", "volts", "watts"]:
        raise CheckError(f"unparsed {path}: found only {', '.join(sorted(found)) or 'nothing'}")
    watts, ohms = found["watts"], found["ohms"]
    if len(watts) % 2 or len(ohms) % 2 or len(found["volts"]) != 1 or not watts:
        raise CheckError(f"unparsed power, resistance or voltage list in {path}")
    try:
        power = {watts[index]: float(watts[index + 1]) for index in range(0, len(watts), 2)}
        resistance = {ohms[index]: float(ohms[index + 1]) for index in range(0, len(ohms), 2)}
        volts = float(found["volts"][0])
    except ValueError as error:
        raise CheckError(f"unparsed number in {path}: {error}")
    return power, resistance, volts


def configured_sources(config, rail):
    """Read the feed points of one rail from the sign-off configuration"""
    if not os.path.isfile(config):
        raise CheckError(f"missing input: {config}")
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    points = settings.get("power", {}).get("sources", {}).get(rail)
    if not points:
        raise CheckError(f"no [power] sources.{rail} in {config}")
    for point in points:
        if len(point) != 3 or point[0] != "M9":
            raise CheckError(f"unparsed source {point} in {config}")
    return [(float(x), float(y)) for _layer, x, y in points]


def configured_limit(config):
    """The top's share of the static drop, % of the supply, from the configuration or a file that it includes"""
    pending = [config]
    seen = []
    while pending:
        path = pending.pop(0)
        if not os.path.isfile(path):
            raise CheckError(f"missing input: {path}")
        seen.append(path)
        with open(path, "rb") as handle:
            try:
                settings = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                raise CheckError(f"{path}: {error}")
        limit = settings.get("limits", {}).get("ir_drop_pct")
        if limit is not None:
            if not isinstance(limit, (int, float)) or limit <= 0:
                raise CheckError(f"unparsed ir_drop_pct {limit!r} in {path}")
            return float(limit), path

        # Included files are named from the project folder, one above the configuration's
        included = settings.get("include", [])
        root = os.path.dirname(os.path.dirname(os.path.abspath(config)))
        pending += [os.path.join(root, item) for item in ([included] if isinstance(included, str) else included)]
    raise CheckError(f"no [limits] ir_drop_pct in {', '.join(seen)}")


def partition_lefs(config):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    variables = settings.get("vars", {})
    lefs = []
    for macro in settings.get("macro", []):
        if "lef" not in macro:
            continue
        path = re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), macro["lef"])
        if "$" in path:
            raise CheckError(f"unknown variable in {macro['lef']} of {config}")
        lefs.append(path)
    return lefs


def write_pairs(path, pairs):
    with open(path, "w") as handle:
        for name, value in pairs.items():
            handle.write(f"{name}\t{value!r}\n")


def run_rail(rail, arguments):
    """Solve one rail and return the parsed result"""
    out = arguments.out
    power, resistance, volts = signoff_inputs(arguments.signoff_ir, rail)
    sources = configured_sources(arguments.config, rail)
    if arguments.sources:
        with open(arguments.sources) as handle:
            sources = [tuple(float(value) for value in line.split(",")[:2]) for line in handle if line.strip()]
    stem = os.path.join(out, rail)
    write_pairs(stem + ".power.tsv", power)
    write_pairs(stem + ".ohms.tsv", resistance)
    supply = volts if rail != "VSS" else 0.0
    with open(stem + ".sources.loc", "w") as handle:
        for x, y in sources:
            handle.write(f"{x}, {y}, {arguments.source_size}, {supply}\n")
    result_file = stem + ".txt"
    log = stem + ".log"
    if os.path.exists(result_file):
        os.remove(result_file)

    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = [os.path.join(flow, "platforms/asap7/lef", name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_SRAM_1x_220121a.lef", "fakeram_256x128.lef",
        "fakeram_256x64.lef", "fakeregfile_128x64.lef")] + partition_lefs(arguments.config)
    environment = dict(os.environ)
    environment.update({
        "IR_NET": rail,
        "IR_RESULT": result_file,
        "IR_DATABASE": arguments.database,
        "IR_LEFS": " ".join(lefs),
        "IR_OHMS": stem + ".ohms.tsv",
        "IR_POWER": stem + ".power.tsv",
        "IR_VOLTS": str(volts),
        "IR_SOURCES": stem + ".sources.loc",
        "IR_WHOLE_PINS": "1" if arguments.whole_pins else "0",
    })
    say(f"{rail}: session started, {len(power)} instances with power, {len(sources)} sources, log {log}")
    started = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", SESSION],
                                     stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                     timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            return {"error": f"timed out after {arguments.timeout} s"}
        except FileNotFoundError:
            return {"error": "missing tool: openroad"}
    say(f"{rail}: session ended after {time.time() - started:.0f} s")
    if not os.path.isfile(result_file):
        return {"error": f"the session wrote no result (exit {process.returncode}), see {log}"}

    result = {"volts": volts, "power_listed": sum(power.values()), "partitions": {}, "worst": {}}
    with open(result_file) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "partition" and len(fields) == 4:
                    result["partitions"][fields[1]] = {"segments": int(fields[2]), "pin_um": float(fields[3])}
                elif fields[0] == "power" and len(fields) == 2:
                    result["power"] = float(fields[1])
                elif fields[0] == "worst" and len(fields) == 6:
                    result["worst"][fields[1]] = {"drop": float(fields[2]), "at": fields[3],
                                                  "x": float(fields[4]), "y": float(fields[5])}
                elif fields[0] == "done" and len(fields) == 1:
                    result["done"] = True
                elif fields[0] == "error":
                    return {"error": " ".join(fields[1:])}
                else:
                    return {"error": f"unparsed line in {result_file}: {line.strip()}"}
            except ValueError:
                return {"error": f"unparsed line in {result_file}: {line.strip()}"}
    if process.returncode != 0:
        return {"error": f"openroad exited with {process.returncode}, see {log}"}
    if not result.get("done") or "power" not in result or "top" not in result["worst"]:
        return {"error": f"the session ended early, see {log}"}

    # Take the engine's own worst drop as well
    with open(log) as handle:
        text = handle.read()
    match = re.search(r"Worstcase IR drop:\s*(\S+) V", text)
    if not match:
        return {"error": f"no worst-case drop in {log}"}
    result["engine_worst"] = float(match.group(1))
    if abs(result["power"] - result["power_listed"]) > 1e-6 * result["power_listed"]:
        return {"error": f"power set {result['power']:.6e} W differs from the {result['power_listed']:.6e} W listed"}
    return result


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top, each partition fed along its pins.")
    parser.add_argument("database", help="the top's routed layout, .odb or .def")
    parser.add_argument("--signoff-ir", default="build/signoff/struma_bev/ir",
                        help="sign-off's ir folder, for the power of each instance and the layer resistances")
    parser.add_argument("--config", default="signoff/struma_bev.toml", help="sign-off configuration with [power] sources")
    parser.add_argument("--sources", help="a file of x, y lines to use as sources in place of the configuration's")
    parser.add_argument("--source-size", type=float, default=1.6, help="side of each source square, um")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit-pct", type=float,
                        help="the top's share of the drop, %% of the supply: the configuration's ir_drop_pct unless given")
    parser.add_argument("--whole-pins", action="store_true",
                        help="feed each partition at its pins' midpoints, as sign-off's run does")
    parser.add_argument("--out", default="build/checks/top_ir")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each rail")
    arguments = parser.parse_args()
    arguments.database = os.path.abspath(arguments.database)
    os.makedirs(arguments.out, exist_ok=True)

    try:
        if not os.path.isfile(arguments.database):
            raise CheckError(f"missing input: {arguments.database}")
        if arguments.limit_pct is None:
            arguments.limit_pct, limit_file = configured_limit(arguments.config)
            say(f"limit {arguments.limit_pct:g}% of the supply, ir_drop_pct of {limit_file}")
        else:
            say(f"limit {arguments.limit_pct:g}% of the supply, given")
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {rail: pool.submit(run_rail, rail, arguments) for rail in arguments.rails}
            results = {}
            for rail, future in futures.items():
                try:
                    results[rail] = future.result()
                except CheckError as error:
                    results[rail] = {"error": str(error)}
                except Exception as error:
                    results[rail] = {"error": f"crashed: {type(error).__name__}: {error}"}
    except CheckError as error:
        say(str(error))
        print("FAIL top_ir")
        return 1

    failures = []
    print(f"{'rail':<5} {'where':<9} {'worst drop (mV)':>15} {'% of supply':>11}  at")
    for rail, result in results.items():
        if "error" in result:
            failures.append(f"{rail}: {result['error']}")
            print(f"{rail:<5} {'error':<9}")
            continue
        volts = result["volts"]
        limit = volts * arguments.limit_pct / 100.0
        for where, worst in sorted(result["worst"].items()):
            print(f"{rail:<5} {where:<9} {worst['drop'] * 1e3:>15.2f} {100 * worst['drop'] / volts:>11.2f}  "
                  f"{worst['at']} ({worst['x']:.2f}, {worst['y']:.2f})")
        print(f"{rail:<5} {'engine':<9} {result['engine_worst'] * 1e3:>15.2f} "
              f"{100 * result['engine_worst'] / volts:>11.2f}  worst node of the analysis")
        overall = max(worst["drop"] for worst in result["worst"].values())
        if overall > limit:
            failures.append(f"{rail}: worst drop {overall * 1e3:.2f} mV ({100 * overall / volts:.2f}%) "
                            f"over {arguments.limit_pct:g}% ({limit * 1e3:.2f} mV)")
    with open(os.path.join(arguments.out, "top_ir.json"), "w") as handle:
        json.dump({"database": arguments.database, "whole_pins": arguments.whole_pins, "results": results,
                   "failures": failures}, handle, indent=2)
    for failure in failures:
        say(failure)
    if failures:
        print(f"FAIL top_ir: {len(failures)} faults")
        return 1
    print("PASS top_ir")
    return 0


if __name__ == "__main__":
    sys.exit(main())
