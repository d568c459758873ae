#!/usr/bin/env python3
# Layout and clock figures against the specification's targets

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flat_timing"))
sys.path.insert(0, os.path.join(HERE, "..", "scan_shift"))
import flat_timing  # noqa: E402
import revisions  # noqa: E402
import scan_shift  # noqa: E402

TOP = revisions.TOP
PARTITIONS = revisions.PARTITIONS
LEVELS = revisions.LEVELS
CLOCK_CORNERS = ["SS", "FF", "TT"]

# Targets
UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_RATIO = (1.5, 1.7)
CHANNEL_MAX_UM = 10.0
SLVT_MAX_PCT = 32.0
HOLD_AREA_MAX_PCT = {"bev_lane": 10.0, "bev_grid": 10.0, TOP: 8.0}
HOLD_AREA_BEFORE_ECO_MAX_PCT = {"speed": {"bev_lane": 8.0, "bev_grid": 8.0, TOP: 6.0}}
SKEW_PERIOD_SHARE = 0.05
SKEW_FLOOR_PS = 30.0

PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL_NAMES = re.compile(r"^(FILLER|DECAP)")

# Cells that layout adds, by the names that each step gives them
ADDED_KINDS = [
    ("clock tree", re.compile(r"^clkbuf_|_copy[0-9]+$")),
    ("timing repair", re.compile(r"^(rebuffer|load_slew|remap|max_length|wire|split|fanout|gate_clone)[0-9]+$")),
    ("port buffers", re.compile(r"^((port|output)_buffer|port_drive)_[0-9]+$")),
    ("hold buffers", re.compile(r"^hold(_port_)?[0-9]+$")),
]
BREAKDOWN = ["synthesized"] + [kind for kind, _pattern in ADDED_KINDS] + ["tie cells", "other"]

# Macro clock pins, each behind a gate and a buffer of its own where the
# revision gates them
MACRO_NAMES = {"fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"}
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}


class CheckError(Exception):
    pass


def say(text):
    print(f"figures: {text}", flush=True)


def layout_session(out, level, def_path, tag, hold_pattern, timeout, lefs):
    """Read one level's DEF and return its die, core, masters, blocks and hold buffers"""
    result_file = os.path.join(out, f"{level}_{tag}.txt")
    log = os.path.join(out, f"{level}_{tag}.log")
    if not os.path.isfile(def_path):
        raise CheckError(f"missing input: {def_path}")
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update({"FIGURES_RESULT": result_file, "FIGURES_DEF": os.path.abspath(def_path),
                        "FIGURES_BLOCK_LEFS": " ".join(os.path.abspath(lef) for lef in lefs),
                        "FIGURES_HOLD_PATTERN": hold_pattern})
    if os.path.exists(result_file):
        os.remove(result_file)
    say(f"{level}: reading {def_path}")
    started = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                      os.path.join(HERE, "layout_figures.tcl")],
                                     stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{level}: reading {def_path} timed out after {timeout} s")
        except FileNotFoundError:
            raise CheckError("missing tool: openroad")
    say(f"{level}: read in {time.time() - started:.0f} s")
    figures = {"masters": {}, "blocks": [], "hold_buffers": []}
    if not os.path.isfile(result_file):
        raise CheckError(f"{level}: no layout figures (exit {process.returncode}), see {log}")
    with open(result_file) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] in ("die", "core") and len(fields) == 5:
                    figures[fields[0]] = [float(value) for value in fields[1:]]
                elif fields[0] == "master" and len(fields) == 5:
                    figures["masters"][fields[1]] = (int(fields[2]), float(fields[3]), fields[4])
                elif fields[0] == "block" and len(fields) == 7:
                    figures["blocks"].append((fields[1], fields[2], *[float(value) for value in fields[3:]]))
                elif fields[0] == "hold_buffer" and len(fields) == 4:
                    figures["hold_buffers"].append((fields[1], fields[2], float(fields[3])))
                elif fields[0] == "done" and len(fields) == 1:
                    figures["done"] = True
                elif fields[0] == "error":
                    raise CheckError(f"{level}: {' '.join(fields[1:])}")
                else:
                    raise CheckError(f"{level}: unparsed line in {result_file}: {line.strip()}")
            except ValueError:
                raise CheckError(f"{level}: unparsed line in {result_file}: {line.strip()}")
    if process.returncode != 0 or not figures.get("done") or "die" not in figures or "core" not in figures:
        raise CheckError(f"{level}: the layout session failed (exit {process.returncode}), see {log}")
    return figures


def instance_names(def_path):
    """Return {instance: master} of a DEF's COMPONENTS"""
    found = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                inside = words[:1] == ["COMPONENTS"]
            elif words[:2] == ["END", "COMPONENTS"]:
                return found
            elif words[:1] == ["-"] and len(words) >= 3:
                found[words[1].replace("\\", "")] = words[2]
    raise CheckError(f"no COMPONENTS section in {def_path}")


def synthesized_names(netlist):
    """Instance names of a synthesized netlist"""
    if not os.path.isfile(netlist):
        raise CheckError(f"missing input: {netlist}")
    pattern = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as handle:
        names = {match.group(1).lstrip("\\") for match in map(pattern.match, handle) if match}
    if not names:
        raise CheckError(f"no instance in {netlist}")
    return names


def macro_clocks(netlist, level):
    """Trace each macro clock pin of a level's netlist back through buffers: [(macro, pin, gate or None, buffers)]"""
    if not os.path.isfile(netlist):
        raise CheckError(f"missing input: {netlist}")
    modules = {}
    try:
        scan_shift.parse_verilog(netlist, modules)
    except scan_shift.CheckError as error:
        raise CheckError(str(error))
    if level not in modules:
        raise CheckError(f"no module {level} in {netlist}")
    module = modules[level]
    nets = scan_shift.Nets()
    for left, right in module.aliases:
        nets.join(left, right)

    # Index the drivers of buffer and gate outputs
    drivers = {}
    connections = {}
    for cell_type, instance, pins in module.instances:
        connections[instance] = pins
        for pin in ("Y", "GCLK"):
            if len(pins.get(pin, [])) == 1:
                drivers[nets.find(pins[pin][0])] = (cell_type, instance)

    found = []
    for cell_type, instance, pins in module.instances:
        if cell_type not in MACRO_NAMES:
            continue
        for pin in sorted(MACRO_CLOCK_PINS & set(pins)):
            if len(pins[pin]) != 1:
                raise CheckError(f"{netlist}: {instance}/{pin} is not one net")
            net = nets.find(pins[pin][0])
            gate = None
            buffers = []
            while net in drivers and len(buffers) < 32:
                driver_type, driver = drivers[net]
                if driver_type.startswith("ICG"):
                    gate = driver
                    break
                if not driver_type.startswith("BUF") or len(connections[driver].get("A", [])) != 1:
                    break
                buffers.append(driver)
                net = nets.find(connections[driver]["A"][0])
            found.append((instance, pin, gate, buffers))
    return found


def breakdown(def_path, netlist, masters, clock_gates=()):
    """Count the placed cells of one level by where they come from, with taps, fill and blocks apart"""
    synthesized = synthesized_names(netlist)
    counts = dict.fromkeys(BREAKDOWN + ["taps", "fill", "blocks"], 0)
    others = []
    for name, master in instance_names(def_path).items():
        if master not in masters:
            raise CheckError(f"{def_path}: {name} of {master}, which the layout session did not count")
        kind = masters[master][2]
        leaf = name.rsplit("/", 1)[-1]
        if kind == "BLOCK":
            group = "blocks"
        elif FILL_NAMES.match(master) or kind == "CORE_SPACER":
            group = "fill"
        elif is_physical(master, kind):
            group = "taps"
        elif kind.startswith("CORE_TIE"):
            group = "tie cells"
        elif name in clock_gates:
            group = "clock tree"
        elif name in synthesized:
            group = "synthesized"
        else:
            group = next((added for added, pattern in ADDED_KINDS if pattern.search(leaf)), "other")
        counts[group] += 1
        if group == "other" and len(others) < 5:
            others.append(f"{name} ({master})")
    counts["placed"] = sum(counts[group] for group in BREAKDOWN)
    return counts, others


def is_physical(name, kind):
    return kind in PHYSICAL_TYPES or PHYSICAL_NAMES.match(name) is not None


def cell_counts(figures):
    """Logic cells: count, area and SLVT count, without taps, fill and blocks"""
    count = area = slvt = 0
    for name, (number, each, kind) in figures["masters"].items():
        if kind == "BLOCK" or is_physical(name, kind):
            continue
        count += number
        area += number * each
        if name.endswith("_ASAP7_75t_SL"):
            slvt += number
    return count, area, slvt


def utilization(figures):
    left, bottom, right, top = figures["core"]
    used = 0.0
    for name, (number, each, kind) in figures["masters"].items():
        if FILL_NAMES.match(name) or kind == "CORE_SPACER":
            continue
        used += number * each
    return 100.0 * used / ((right - left) * (top - bottom))


def channels(blocks):
    """Gaps between facing partitions with nothing between them: [(first, second, axis, width)]"""
    found = []
    for index, first in enumerate(blocks):
        for second in blocks[index + 1:]:
            for axis in ("x", "y"):
                low, high = (2, 4) if axis == "x" else (3, 5)
                across_low, across_high = (3, 5) if axis == "x" else (2, 4)
                overlap = min(first[across_high], second[across_high]) - max(first[across_low], second[across_low])
                if overlap <= 0:
                    continue
                before, after = (first, second) if first[low] <= second[low] else (second, first)
                width = after[low] - before[high]
                if width < 0:
                    continue
                between = [other for other in blocks if other not in (first, second)
                           and other[low] < after[low] and other[high] > before[high]
                           and min(other[across_high], first[across_high], second[across_high])
                           > max(other[across_low], first[across_low], second[across_low])]
                if not between:
                    found.append((before[0], after[0], "vertical" if axis == "x" else "horizontal", width))
    return found


def sourced_file(path, source):
    """File that a source line names, as a path or as [file join [file dirname [info script]] ...]"""
    joined = re.fullmatch(r"\[file join \[file dirname \[info script\]\]((?:\s+[\w.-]+)+)\s*\]", source.strip())
    if joined:
        return os.path.normpath(os.path.join(os.path.dirname(path), *joined.group(1).split()))
    if re.fullmatch(r"[\w./-]+\.sdc", source.strip()):
        return os.path.normpath(os.path.join(os.path.dirname(path), source.strip()))
    if "/opt/signoff/" in source:
        return None
    raise CheckError(f"unparsed source line in {path}: {source.strip()}")


def eco_changes(signoff_dir, revision, level, start_def, own_def):
    """Cells that the ECO added, resized and moved, from the frozen figures of its sign-off run"""
    report = os.path.join(signoff_dir, revisions.run(revision, level), "report.json")
    if not os.path.isfile(report):
        raise CheckError(f"missing input: {report}")
    with open(report) as handle:
        content = json.load(handle)
    figures = content.get("figures", {})
    if start_def not in content.get("inputs", {}):
        raise CheckError(f"{report} does not name {start_def} among its inputs, so its ECO started elsewhere")
    if own_def == start_def or own_def not in content.get("inputs", {}):
        raise CheckError(f"{report} does not name {own_def} among its inputs, so it judged another database")
    names = ["cells_added", "cells_resized", "cells_moved", "cells_removed", "placed_cells"]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CheckError(f"{report} lacks {', '.join(missing)}: run frozen and placement")
    return {name: int(figures[name]) for name in names}, report


def clock_path_limits(sdc_dir, level, mode):
    """Clock-path slew limit that a level's constraints set in a mode, in ps, or None"""
    files = [os.path.join(sdc_dir, f"{level}_{mode}.sdc")]
    limits = []
    seen = set()
    while files:
        path = files.pop()
        if path is None or path in seen:
            continue
        seen.add(path)
        if not os.path.isfile(path):
            raise CheckError(f"missing input: {path}")
        with open(path) as handle:
            for line in handle:
                code = line.split("#", 1)[0]
                for source in re.findall(r"^\s*source\s+(.*)$", code):
                    files.append(sourced_file(path, source))
                if re.match(r"^\s*set_max_transition\b", code) and "-clock_path" in code:
                    numbers = [word for word in code.split()[1:] if re.fullmatch(r"[0-9.]+", word)]
                    if len(numbers) != 1:
                        raise CheckError(f"unparsed clock-path limit in {path}: {line.strip()}")
                    limits.append(float(numbers[0]))
    return min(limits) if limits else None


def limit_text(value):
    """A limit in whole units, or to a tenth where it falls between them"""
    return f"{value:.0f}" if abs(value - round(value)) < 0.05 else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Measure the targets that sign-off does not.")
    parser.add_argument("--stage", choices=["placed", "final"], default="final")
    parser.add_argument("--build-dir", default="build")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--clock-source", choices=["signoff", "layout"], default="signoff",
                        help="layout times the flow's final netlists and one extraction: not sign-off figures")
    parser.add_argument("--sdc-dir", help="the revision's constraints unless given")
    parser.add_argument("--revision", choices=revisions.REVISIONS, default="base",
                        help="picks each level's database and sign-off run. After a hold ECO the hold-buffer area is "
                             "held to its limit, and after any ECO the cells changed. Some revisions hold the "
                             "hold-buffer area to a limit before the ECO too.")
    parser.add_argument("--hold-pattern", default=r"^hold(_port_)?[0-9]+$",
                        help="name of a hold buffer: the repair's, and the delay cells of padded ports")
    parser.add_argument("--out", default="build/checks/figures")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    revision = arguments.revision
    eco = revision != "base"
    hold_eco = revision in revisions.HOLD_ECOS
    gated = revision in revisions.GATED_MACRO_CLOCKS
    if eco and arguments.stage == "placed":
        parser.error("an ECO revision is judged on its final databases")
    if arguments.sdc_dir is None:
        arguments.sdc_dir = revisions.SDC_DIRS[revision]
    say(f"revision {revision}: " + ", ".join(f"{level} {revisions.FOLDERS[revision][level]}" for level in LEVELS))
    if revision in revisions.ROOTS:
        say(f"revision {revision}: laid out under {revisions.project_build(arguments.build_dir, revision)}")

    failures = []
    notes = []
    figures_out = {"stage": arguments.stage, "revision": arguments.revision, "levels": {}}
    rows = []

    def judge(level, figure, value, target, passed):
        rows.append((level, figure, value, target, "pass" if passed else "FAIL"))
        if not passed:
            failures.append(f"{level} {figure} {value} (target {target})")

    # Layout figures
    try:
        layouts = {}
        placed_layouts = {}
        stage_def = "6_place.def" if arguments.stage == "placed" else "final.def"
        tasks = {}
        stage_defs = {level: os.path.join(revisions.database(arguments.build_dir, revision, level), stage_def)
                      for level in LEVELS}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for level in LEVELS:
                lefs = []
                if level == TOP:
                    lefs = [os.path.join(revisions.database(arguments.build_dir, revision, partition), "routed",
                                         f"{partition}.lef") for partition in PARTITIONS]
                tasks[(level, arguments.stage)] = pool.submit(layout_session, arguments.out, level, stage_defs[level],
                                                              arguments.stage, arguments.hold_pattern,
                                                              arguments.timeout, lefs)
                # Utilization is defined at placement, which no ECO redoes
                if arguments.stage == "final" and level in PARTITIONS:
                    path = os.path.join(revisions.project_build(arguments.build_dir, revision), level, "layout",
                                        "6_place.def")
                    tasks[(level, "placed")] = pool.submit(layout_session, arguments.out, level, path, "placed",
                                                           arguments.hold_pattern, arguments.timeout, [])
            for (level, tag), future in tasks.items():
                (layouts if tag == arguments.stage else placed_layouts)[level] = future.result()
        if arguments.stage == "placed":
            placed_layouts = layouts

        # Trace the macro clock pins of a revision that gates them
        gating = {}
        if gated:
            for level in PARTITIONS:
                netlist = os.path.join(revisions.database(arguments.build_dir, revision, level), "final.v")
                say(f"{level}: tracing the macro clock pins in {netlist}")
                gating[level] = macro_clocks(netlist, level)

        # Placed cells by where they come from, the macros' clock gates with the tree
        breakdowns = {}
        for level in LEVELS:
            netlist = os.path.join(revisions.project_build(arguments.build_dir, revision), level, "synth", "synth.v")
            gates = {gate for _macro, _pin, gate, _buffers in gating.get(level, []) if gate}
            breakdowns[level] = breakdown(stage_defs[level], netlist, layouts[level]["masters"], gates)
    except CheckError as error:
        say(str(error))
        print("FAIL figures")
        return 1
    except Exception as error:
        say(f"crashed: {type(error).__name__}: {error}")
        print("FAIL figures")
        return 1

    # Utilization at placement
    for level in PARTITIONS:
        value = utilization(placed_layouts[level])
        figures_out["levels"].setdefault(level, {})["utilization_pct"] = round(value, 2)
        judge(level, "utilization at placement (%)", f"{value:.1f}", f"{UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}",
              abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE)
        if arguments.stage == "final":
            final = utilization(layouts[level])
            figures_out["levels"][level]["utilization_final_pct"] = round(final, 2)
            rows.append((level, "utilization, final (%)", f"{final:.1f}", "-", "note"))

    # Outline of the top
    left, bottom, right, top = layouts[TOP]["die"]
    ratio = (top - bottom) / (right - left)
    figures_out["levels"].setdefault(TOP, {})["aspect_ratio"] = round(ratio, 3)
    judge(TOP, "aspect ratio (height / width)", f"{ratio:.2f}", f"{ASPECT_RATIO[0]} to {ASPECT_RATIO[1]}",
          ASPECT_RATIO[0] <= ratio <= ASPECT_RATIO[1])

    # Channels between partitions
    blocks = [block for block in layouts[TOP]["blocks"] if block[1] in PARTITIONS]
    found = channels(blocks)
    figures_out["levels"][TOP]["channels_um"] = {f"{first}/{second}": round(width, 3) for first, second, _axis, width in found}
    if not found:
        judge(TOP, "channels between partitions", "none found", f"at most {CHANNEL_MAX_UM} um", False)
    for first, second, axis, width in found:
        judge(TOP, f"channel {first} to {second} (um)", f"{width:.2f}", f"at most {CHANNEL_MAX_UM:.0f}",
              width <= CHANNEL_MAX_UM + 1e-6)

    # Threshold voltage mix
    copies = {partition: sum(1 for block in blocks if block[1] == partition) for partition in PARTITIONS}
    total_cells = total_slvt = 0
    for level in LEVELS:
        count, _area, slvt = cell_counts(layouts[level])
        if count == 0:
            judge(level, "SLVT share (%)", "no cells", f"at most {SLVT_MAX_PCT:.0f}", False)
            continue
        share = 100.0 * slvt / count
        figures_out["levels"].setdefault(level, {})["slvt_pct"] = round(share, 2)
        figures_out["levels"][level]["cells"] = count
        judge(level, "SLVT share (%)", f"{share:.1f}", f"at most {SLVT_MAX_PCT:.0f}", share <= SLVT_MAX_PCT)
        weight = copies.get(level, 1)
        if level in PARTITIONS and weight == 0:
            judge(TOP, f"copies of {level}", "0", "at least 1", False)
        total_cells += weight * count
        total_slvt += weight * slvt
    if total_cells:
        share = 100.0 * total_slvt / total_cells
        figures_out["slvt_pct_overall"] = round(share, 2)
        figures_out["cells_overall"] = total_cells
        judge("all", f"SLVT share of {total_cells} cells (%)", f"{share:.1f}", f"at most {SLVT_MAX_PCT:.0f}",
              share <= SLVT_MAX_PCT)

    # Placed cells by origin, which must add up to the cells counted above
    weights = {level: copies.get(level, 1) for level in LEVELS}
    totals = {group: sum(weights[level] * breakdowns[level][0][group] for level in LEVELS)
              for group in breakdowns[TOP][0]}
    for level in LEVELS:
        counts, others = breakdowns[level]
        figures_out["levels"][level]["placed_cells"] = counts
        if counts["placed"] != cell_counts(layouts[level])[0]:
            failures.append(f"{level}: {counts['placed']} placed cells by origin, but {cell_counts(layouts[level])[0]} "
                            "by master")
        if others:
            notes.append(f"{level}: {counts['other']} placed cells of no known origin, for example {', '.join(others)}")
    figures_out["placed_cells_overall"] = totals

    # Each macro clock pin behind a gate and a buffer of its own
    for level, pins in sorted(gating.items()):
        users = {}
        for _macro, _pin, gate, _buffers in pins:
            if gate:
                users[gate] = users.get(gate, 0) + 1
        own = [(macro, pin, gate, buffers) for macro, pin, gate, buffers in pins
               if gate and users[gate] == 1 and buffers]
        figures_out["levels"][level]["macro_clock_pins"] = {"pins": len(pins), "own_gate_and_buffer": len(own)}
        buffer_count = sum(len(buffers) for _macro, _pin, _gate, buffers in own)
        judge(level, "macro clock pins, own gate and buffer", f"{len(own)} of {len(pins)} ({buffer_count} buffers)",
              "every pin", bool(pins) and len(own) == len(pins))
        for macro, pin, gate, buffers in pins:
            if (macro, pin, gate, buffers) in own:
                continue
            if gate is None:
                say(f"{level}: {macro}/{pin} has no clock gate, traced through {len(buffers)} buffers")
            elif users[gate] > 1:
                say(f"{level}: {macro}/{pin} shares {gate} with {users[gate] - 1} other pins")
            else:
                say(f"{level}: {macro}/{pin} has no buffer between {gate} and the pin")

    # Hold buffers
    for level in LEVELS:
        _count, area, _slvt = cell_counts(layouts[level])
        buffers = layouts[level]["hold_buffers"]
        hold_area = sum(entry[2] for entry in buffers)
        share = 100.0 * hold_area / area if area else float("nan")
        figures_out["levels"][level]["hold_buffers"] = len(buffers)
        figures_out["levels"][level]["hold_buffer_area_pct"] = round(share, 3)
        limit = HOLD_AREA_MAX_PCT[level]
        value = f"{share:.2f} ({len(buffers)} buffers)"
        if arguments.stage == "final" and not buffers:
            judge(level, "hold-buffer area (%)", "no instance matches the hold-buffer name",
                  f"pattern {arguments.hold_pattern}", False)
        elif hold_eco:
            judge(level, "hold-buffer area (%)", value, f"at most {limit:.0f} after the ECO", share <= limit)
        elif revision in HOLD_AREA_BEFORE_ECO_MAX_PCT:
            limit = HOLD_AREA_BEFORE_ECO_MAX_PCT[revision][level]
            judge(level, "hold-buffer area (%)", value, f"at most {limit:.0f} before the ECO", share <= limit)
        else:
            rows.append((level, "hold-buffer area, base (%)", value, f"at most {limit:.0f} after the ECO", "note"))

    # Cells changed by each level's ECO, against the count of the database it started from
    for level in LEVELS:
        if revisions.start(revision, level) is None:
            continue
        start_revision, limit = revisions.start(revision, level)
        start_def = os.path.join(revisions.database("build", start_revision, level), "final.def")
        own_def = os.path.join(revisions.database("build", revision, level), "final.def")
        target = f"at most {limit:g} of {start_revision}"
        try:
            counts, report = eco_changes(arguments.signoff_dir, revision, level, start_def, own_def)
        except (CheckError, OSError, ValueError) as error:
            judge(level, "cells added, resized or moved (%)", "cannot be read", target, False)
            say(str(error))
            continue
        base_cells = counts["placed_cells"] - counts["cells_added"] + counts["cells_removed"]
        changed = counts["cells_added"] + counts["cells_resized"] + counts["cells_moved"]
        share = 100.0 * changed / base_cells if base_cells > 0 else float("inf")
        figures_out["levels"][level]["eco_cells"] = dict(counts, base_cells=base_cells, start=start_revision)
        figures_out["levels"][level]["eco_changed_pct"] = round(share, 3)
        value = (f"{share:.2f} ({counts['cells_added']} + {counts['cells_resized']} + {counts['cells_moved']}"
                 f" of {base_cells})")
        judge(level, "cells added, resized or moved (%)", value, target, share <= limit)

    # Clock figures from flat sessions
    placed = arguments.stage == "placed"
    if placed:
        failures.append("skew, insertion delay and clock-path slew need a clock tree, which the placed databases lack; "
                        "the clock figures in the table come from placed netlists with ideal clocks")
    source = "placed" if placed else arguments.clock_source
    root = arguments.signoff_dir if source == "signoff" else arguments.build_dir
    if eco and source != "signoff":
        failures.append("an ECO's clock figures come from its sign-off runs only: --clock-source layout is refused")
        root = None
    if source == "layout":
        notes.append("clock figures from the layout flow's final netlists and its one extraction: not sign-off figures")
    try:
        if root is None:
            raise flat_timing.CheckError("no input for the clock figures")
        results = flat_timing.run_all("figures", root, source, revision, os.path.join(arguments.out, "flat"),
                                      arguments.sdc_dir, arguments.jobs, arguments.timeout, True, CLOCK_CORNERS)
    except flat_timing.CheckError as error:
        results = {}
        failures.append(f"clock figures: {error}")
    except Exception as error:
        results = {}
        failures.append(f"clock figures crashed: {type(error).__name__}: {error}")

    for (mode, corner), result in sorted(results.items()):
        if "error" in result:
            failures.append(f"clock figures {mode} {corner}: {result['error']}")
            continue
        registers = result["registers"]
        if not registers:
            failures.append(f"clock figures {mode} {corner}: no port register found")
            continue

        # Skew and insertion delay at the port registers, flat across levels
        for clock in sorted({register[1] for register in registers}):
            period = result["clocks"].get(clock)
            if period is None:
                failures.append(f"clock figures {mode} {corner}: no period for {clock}")
                continue
            arrivals = [((early + late) / 2.0, group) for group, name, _pin, early, late in registers if name == clock]
            # Count a register once where it serves several levels' ports
            unique = {pin: (early + late) / 2.0 for _group, name, pin, early, late in registers if name == clock}
            mean = sum(unique.values()) / len(unique)
            spread, farthest = max((abs(value - mean), pin) for pin, value in unique.items())
            bound = max(SKEW_PERIOD_SHARE * period, SKEW_FLOOR_PS)
            key = f"{mode}_{corner}_{clock}"
            figures_out.setdefault("clocks", {})[key] = {"registers": len(unique), "mean_ps": round(mean, 2),
                                                         "max_from_mean_ps": round(spread, 2),
                                                         "farthest": farthest, "groups": {}}
            for group in sorted({group for _value, group in arrivals}):
                values = [value for value, member in arrivals if member == group]
                figures_out["clocks"][key]["groups"][group] = {
                    "registers": len(values), "min_ps": round(min(values), 2),
                    "mean_ps": round(sum(values) / len(values), 2), "max_ps": round(max(values), 2)}
                rows.append((group, f"insertion {clock} {mode} {corner} (ps)",
                             f"{min(values):.0f} / {sum(values) / len(values):.0f} / {max(values):.0f}",
                             "min / mean / max", "note"))
            passed = spread <= bound
            if not passed:
                say(f"{clock} {mode} {corner}: {farthest} is {spread:.1f} ps from the mean of {mean:.1f} ps")
            if placed:
                rows.append(("all", f"port registers {clock} {mode} {corner} from mean (ps)", f"{spread:.1f}",
                             f"at most {limit_text(bound)}", "no tree"))
            else:
                judge("all", f"port registers {clock} {mode} {corner} from mean (ps)", f"{spread:.1f}",
                      f"at most {limit_text(bound)}", passed)

        # Clock-path slew
        slews = result["clock_slews"]
        if not slews:
            failures.append(f"clock figures {mode} {corner}: no clock pin found")
            continue
        worst_pin, worst = max(slews, key=lambda entry: entry[1])
        figures_out.setdefault("clock_slew_ps", {})[f"{mode}_{corner}"] = {"worst": round(worst, 2), "pin": worst_pin,
                                                                           "pins": len(slews)}
        instances = {instance: partition for instance, partition in
                     flat_timing.partition_instances(flat_timing.level_inputs(root, source, revision)[TOP])}

        # Every pin from each macro's gate to the macro, in every partition instance
        if gating:
            measured = dict(slews)
            required = []
            for instance, partition in sorted(instances.items()):
                for macro, pin, gate, buffers in gating.get(partition, []):
                    required.append((f"{instance}/{macro}/{pin}", True))
                    if gate:
                        required += [(f"{instance}/{gate}/{name}", False) for name in ("CLK", "GCLK")]
                    required += [(f"{instance}/{buffer}/{name}", False) for buffer in buffers for name in ("A", "Y")]
            missing = [name for name, _is_macro in required if name not in measured]
            macro_slews = [measured[name] for name, is_macro in required if is_macro and name in measured]
            figures_out.setdefault("macro_clock_slew_ps", {})[f"{mode}_{corner}"] = {
                "pins": len(required), "measured": len(required) - len(missing),
                "worst_macro_pin": round(max(macro_slews), 2) if macro_slews else None}
            judge("all", f"macro clock pins measured {mode} {corner}", f"{len(required) - len(missing)} of {len(required)}",
                  "every gate, buffer and macro pin", bool(required) and not missing)
            if macro_slews:
                rows.append(("all", f"macro clock pin slew {mode} {corner} (ps)", f"{max(macro_slews):.1f}",
                             f"at {len(macro_slews)} macro pins", "note"))
            for name in missing[:10]:
                say(f"clock pin {name} of a macro's clock was not measured ({mode} {corner})")

        try:
            limits = {level: clock_path_limits(arguments.sdc_dir, level, mode) for level in LEVELS}
        except CheckError as error:
            failures.append(f"clock figures {mode} {corner}: {error}")
            continue
        if hold_eco:
            for level in [level for level in LEVELS if limits[level] is None]:
                failures.append(f"clock figures {mode} {corner}: the ECO's constraints of {level} set no -clock_path limit")
        over = []
        for pin, slew in slews:
            owner = instances.get(pin.split("/", 1)[0], TOP) if "/" in pin else TOP
            limit = limits[owner]
            if limit is not None and slew > limit + 1e-6:
                over.append((pin, slew, limit))
        if all(limit is None for limit in limits.values()):
            rows.append(("all", f"clock-path slew {mode} {corner} (ps)", f"{worst:.1f} at {len(slews)} pins",
                         "no -clock_path limit in the constraints", "note"))
        else:
            judge("all", f"clock-path slew {mode} {corner} (ps)", f"{worst:.1f} at {len(slews)} pins",
                  "constraints' -clock_path limit", not over)
            for pin, slew, limit in over[:10]:
                say(f"clock pin {pin} at {slew:.1f} ps over {limit:.0f} ps ({mode} {corner})")
            if len(over) > 10:
                say(f"... {len(over) - 10} more clock pins over their limit ({mode} {corner})")

    # Table
    print(f"{'level':<10} {'figure':<48} {'value':>28} {'target':>32}  verdict")
    for level, figure, value, target, verdict in rows:
        print(f"{level:<10} {figure:<48} {value:>28} {target:>32}  {verdict}")
    print()
    names = ["level", "copies"] + BREAKDOWN + ["placed", "taps", "fill", "blocks"]
    print(" ".join(f"{name:>13}" for name in names))
    for level in LEVELS:
        counts = breakdowns[level][0]
        print(f"{level:>13} {weights[level]:>13}" + "".join(f" {counts[name]:>13}" for name in names[2:]))
    print(f"{'all':>13} {'':>13}" + "".join(f" {totals[name]:>13}" for name in names[2:]))
    figures_out["failures"] = failures
    figures_out["notes"] = notes
    with open(os.path.join(arguments.out, "figures.json"), "w") as handle:
        json.dump(figures_out, handle, indent=2)
    say(f"figures written to {os.path.join(arguments.out, 'figures.json')}")

    for note in notes:
        say(note)
    for failure in failures:
        say(failure)
    if failures:
        print(f"FAIL figures: {len(failures)} faults")
        return 1
    print("PASS figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
