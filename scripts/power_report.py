#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

PAD_CELL = re.compile(r"^(sg13g2_IOPad|sg13g2_Filler\d|sg13g2_Corner|bondpad_)")
PAD_OWNER = re.compile(r"^(IO_|u_pad_|pad_)")
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
WIDE_SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
CORE_VOLTS = 1.2
PAD_VOLTS = 3.3
SCALE = 1.25
NUMBER = r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?"
CSV_COLUMNS = ["quantity", "unit", "value", "limit"]
UNANALYSED = "not analysed"


class Failure(Exception):
    pass


def lines_of(path):
    if not path.is_file():
        raise Failure(f"{path} not found")
    return path.read_text().splitlines()


def unread(path, number, line):
    raise Failure(f"{path}:{number}: not parsed: {line[:120]}")


def read_instances(path):
    rows = lines_of(path)
    if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}:1: header not parsed")
    table = []
    for number, line in enumerate(rows[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            watts = [float(value) for value in fields[2:]]
        except ValueError:
            unread(path, number, line)
        if not all(map(math.isfinite, watts)) or abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
            unread(path, number, line)
        table.append((fields[0], fields[1], *watts))
    if not table:
        raise Failure(f"{path}: no instances")
    return table


def read_clock_groups(path):
    clock, finished = set(), False
    for number, line in enumerate(lines_of(path), 1):
        words = line.split()
        if words[:2] == ["GROUP", "clock"] and len(words) == 3:
            clock.add(words[2])
        elif words[:2] == ["GROUP", "sequential"] and len(words) == 3:
            continue
        elif words[:1] == ["CLOCK"] and len(words) == 4:
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            unread(path, number, line)
    if not finished or not clock:
        raise Failure(f"{path}: no clock group or unfinished")
    return clock


def read_ir(path):
    patterns = {
        "net": r"Net\s*: (\S+)",
        "power": rf"Total power\s*: ({NUMBER}) W",
        "supply": rf"Supply voltage\s*: ({NUMBER}) V",
        "worst_drop": rf"Worstcase IR drop\s*: ({NUMBER}) V",
        "percent": rf"Percentage drop\s*: ({NUMBER}) %",
        "max_current": rf"Maximum current\s*: ({NUMBER}) A",
    }
    known = [r"\[INFO PSM-0040\] All shapes on net \S+ are connected\.", r"#+ (IR report|EM analysis) #+", r"#+",
             rf"Corner\s*: \S+", rf"(Worstcase|Average) voltage\s*: {NUMBER} V", rf"Average IR drop\s*: {NUMBER} V",
             rf"Average current\s*: {NUMBER} A", r"Number of resistors\s*: \d+", r"SCRIPT FINISHED"]
    found = {}
    for number, line in enumerate(lines_of(path), 1):
        for key, pattern in patterns.items():
            match = re.fullmatch(pattern, line.strip())
            if match:
                found.setdefault(key, match.group(1))
                break
        else:
            if not any(re.fullmatch(pattern, line.strip()) for pattern in known):
                unread(path, number, line)
    missing = [key for key in patterns if key not in found]
    if missing or "SCRIPT FINISHED" not in lines_of(path):
        raise Failure(f"{path}: missing {', '.join(missing) or 'SCRIPT FINISHED'}")
    return {key: value if key == "net" else float(value) for key, value in found.items()}


def read_bench(path):
    patterns = {
        "sustained": rf"({NUMBER}) ns sustained: (\d+) triggers, spacing (\d+) link cycles, (\d+) retries",
        "scoreboard": rf"({NUMBER}) ns scoreboard: (\d+) events matched, (\d+) flagged, (\d+) triggers sent",
        "run": r"run (\S+): (\d+) clk cycles, (\d+) events, (\d+) cut, errors: .*",
        "clock": rf"SIGNOFF clock (\S+) ({NUMBER}) (\d+)",
        "reset": rf"SIGNOFF reset ({NUMBER}) ({NUMBER})",
        "start": rf"FIGURE sustained_start_ns ({NUMBER})",
        "end": rf"FIGURE sustained_end_ns ({NUMBER})",
    }
    known = [r"FIGURE \S+ \S+", r"BENCH PASS", r"- .*", r"SIGNOFF (netlist|place \S+)", r""]
    found, clocks = {}, {}
    for number, line in enumerate(lines_of(path), 1):
        for key, pattern in patterns.items():
            match = re.fullmatch(pattern, line.strip())
            if match:
                if key == "clock":
                    clocks[match.group(1)] = (float(match.group(2)), int(match.group(3)))
                else:
                    found[key] = match.groups()
                break
        else:
            if not any(re.fullmatch(pattern, line.strip()) for pattern in known):
                unread(path, number, line)
    missing = [key for key in ("sustained", "scoreboard", "run") if key not in found]
    if missing or "clk" not in clocks or "BENCH PASS" not in lines_of(path):
        raise Failure(f"{path}: missing {', '.join(missing) or 'clk or BENCH PASS'}")
    return found, clocks


def read_window(path):
    words = " ".join(lines_of(path)).split()
    bounds = {}
    for key in ("from", "to"):
        found = [word.split("=", 1)[1] for word in words if word.startswith(f"+so_{key}_ns=")]
        if len(found) > 1 or (found and not re.fullmatch(NUMBER, found[0])):
            raise Failure(f"{path}: +so_{key}_ns not read")
        if found:
            bounds[key] = float(found[0])
    if not bounds:
        return None
    if len(bounds) != 2:
        raise Failure(f"{path}: the activity window has only its {' '.join(bounds)} bound")
    return bounds["from"], bounds["to"]


def read_io(path):
    rails = ("IOVDD", "IOVSS")
    mark = r"( OVER)?"
    patterns = {
        "cells": rf"I/O cells: ({NUMBER}) mA at ({NUMBER}) times the workload's power and ({NUMBER}) V, "
                 rf"({NUMBER}) mA of it in the output pads, taken on both IOVDD and IOVSS",
        "drop": rf"(IOVDD|IOVSS) drop: worst ({NUMBER}) mV at (\S+) against ({NUMBER}) mV \(({NUMBER})%\){mark}",
        "ring": rf"(IOVDD|IOVSS) ring (\w+): worst ({NUMBER}) mA/um in (\S+) against ({NUMBER}) \(({NUMBER})%\){mark}",
        "pad": rf"(IOVDD|IOVSS) pad (\S+): ({NUMBER}) mA, worst (\w+) ({NUMBER}) mA/um against ({NUMBER}) "
               rf"\(({NUMBER})%\) on ([\w ]+?){mark}",
        "unfed": r"(IOVDD|IOVSS) pad (\S+): left out of the feed",
        "vias": r"vias: (.+)",
        "note": r"note: .+",
        "verdict": r"IO SUPPLY (PASS|FAIL): (.*), (\d+) over",
    }
    found = {"cells": None, "drop": {}, "ring": defaultdict(dict), "pad": defaultdict(dict), "vias": None, "verdict": None}
    marks = 0
    for number, line in enumerate(lines_of(path), 1):
        if line.startswith("error: ") or line.startswith("IO SUPPLY FAIL: not judged"):
            raise Failure(f"{path}:{number}: the I/O supply check did not judge: {line[:120]}")
        for key, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            unread(path, number, line)
        if found["verdict"] is not None:
            raise Failure(f"{path}:{number}: line after the verdict")
        groups = match.groups()
        marks += bool(groups and groups[-1] == " OVER")
        if key == "cells":
            found["cells"] = {"ma": float(groups[0]), "scale": float(groups[1]), "volts": float(groups[2])}
        elif key == "drop":
            found["drop"][groups[0]] = {"mv": float(groups[1]), "where": groups[2], "limit": float(groups[3]),
                                        "percent": float(groups[4]), "over": bool(groups[5])}
        elif key == "ring":
            found["ring"][groups[0]][groups[1]] = {"density": float(groups[2]), "where": groups[3], "limit": float(groups[4]),
                                                   "percent": float(groups[5]), "over": bool(groups[6])}
        elif key == "pad":
            found["pad"][groups[0]][groups[1]] = {"ma": float(groups[2]), "layer": groups[3], "density": float(groups[4]),
                                                  "limit": float(groups[5]), "percent": float(groups[6]),
                                                  "layers": groups[7].split(), "over": bool(groups[8])}
        elif key == "unfed":
            raise Failure(f"{path}:{number}: {groups[1]} was left out of the feed, so the log is not the sign-off case")
        elif key == "vias":
            found["vias"] = groups[0]
        elif key == "verdict":
            found["verdict"] = {"verdict": groups[0], "over": int(groups[2])}
    missing = [key for key in ("cells", "vias", "verdict") if found[key] is None]
    missing += [f"{rail} {key}" for rail in rails for key in ("drop", "ring", "pad") if rail not in found[key]]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)} line")
    verdict = found["verdict"]
    if verdict["over"] != marks or (verdict["verdict"] == "PASS") != (marks == 0):
        raise Failure(f"{path}: verdict {verdict['verdict']} with {verdict['over']} over, but {marks} lines are marked OVER")
    return found


def read_before(path):
    figures, header = {}, None
    for number, line in enumerate(lines_of(path), 1):
        if line.startswith("#"):
            continue
        fields = next(csv.reader([line]), [])
        if header is None:
            if fields != CSV_COLUMNS:
                raise Failure(f"{path}:{number}: header not parsed")
            header = fields
        elif len(fields) != len(CSV_COLUMNS) or not fields[0] or fields[0] in figures:
            unread(path, number, line)
        else:
            figures[fields[0]] = fields[1:]
    if not figures:
        raise Failure(f"{path}: no figures")
    return figures


def read_activity(path):
    pattern = re.compile(rf'set "::so::activity\((.+)\)" \{{({NUMBER}) ({NUMBER})\}}')
    pins = {}
    for number, line in enumerate(lines_of(path), 1):
        # the table ends where the loop that applies it begins, so a file without that loop is cut short
        if line.startswith("foreach {objects setter}"):
            return pins
        match = pattern.fullmatch(line)
        if not match:
            unread(path, number, line)
        pins[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    raise Failure(f"{path}: ends before the loop that applies the activity")


def read_workload(path):
    sustain, writes = None, {}
    for number, line in enumerate(lines_of(path), 1):
        words = line.split("#", 1)[0].split()
        if words[:2] == ["dig", "sustain"]:
            sustain = [int(word) for word in words[2:]]
        elif words[:2] == ["spi", "write"] and len(words) == 4:
            writes[int(words[2], 0)] = int(words[3], 0)
    if sustain is None:
        raise Failure(f"{path}: no 'dig sustain' line")
    return sustain, writes


def read_sources(path):
    pattern = re.compile(r'set ::so::sources \[list (.*)\]$')
    for line in lines_of(path):
        match = pattern.match(line)
        if match:
            boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', match.group(1))
            if not boxes:
                break
            return [(layer, *(int(value) / 1000 for value in box)) for layer, *box in boxes]
    raise Failure(f"{path}: no feed points")


def pad_currents(path, sources):
    inside = lambda box, x, y: box[1] <= x <= box[3] and box[2] <= y <= box[4]
    amperes = [0.0] * len(sources)
    rows = lines_of(path)
    if not rows or not rows[0].startswith("Node0 Layer,"):
        raise Failure(f"{path}:1: header not parsed")
    for number, line in enumerate(rows[1:], 2):
        fields = line.split(",")
        try:
            if len(fields) != 7:
                raise ValueError
            start, end, current = (float(fields[1]), float(fields[2])), (float(fields[4]), float(fields[5])), abs(float(fields[6]))
        except ValueError:
            unread(path, number, line)
        for index, box in enumerate(sources):
            if inside(box, *start) != inside(box, *end):
                amperes[index] += current
    return amperes


def read_em(path, srams):
    summary = re.compile(rf"(\w+): (\d+) items, worst ({NUMBER}) (mA/um|mA/cut) against ({NUMBER}) \(({NUMBER})%\), (\d+) over")
    wire = re.compile(rf"  ({NUMBER}) mA/um (\w+) (\w+) (\S+) to (\S+) width ({NUMBER}) um on (grid|via|pin \S+|port \S+)")
    via = re.compile(rf"  ({NUMBER}) mA/cut (\w+) (\w+) at (\S+) (\d+) cuts \((\S+)\)")
    verdict = re.compile(rf"EM (PASS|FAIL): (\d+) items of (.+) at ({NUMBER}) times the workload's power, (\d+) over ({NUMBER})% of the DC limit, (\d+) not judged")
    layers, pads, result, errors = {}, {}, None, []
    sram_boxes, vias = {}, []
    for number, line in enumerate(lines_of(path), 1):
        if match := summary.fullmatch(line):
            layers[match.group(1)] = {"items": int(match.group(2)), "worst": float(match.group(3)), "unit": match.group(4),
                                      "limit": float(match.group(5)), "over": int(match.group(7)), "where": None}
        elif match := wire.fullmatch(line):
            density, net, layer, start, end, width, owner = match.groups()
            entry = layers.get(layer)
            if entry is None:
                unread(path, number, line)
            name = owner.split()[-1].replace("\\", "")
            if entry["where"] is None:
                entry["where"] = f"{net} {start} to {end}, {float(width):g} um wide, {owner}"
                entry["sram"] = name in srams
            if name in srams and layer == "Metal4":
                (x0, y0), (x1, y1) = (map(float, point.split(",")) for point in (start, end))
                box = sram_boxes.get(name, (x0, y0, x0, y0))
                sram_boxes[name] = (min(box[0], x0, x1), min(box[1], y0, y1), max(box[2], x0, x1), max(box[3], y0, y1))
            if owner.startswith(("pin ", "port ")) and PAD_OWNER.match(name):
                best = pads.get(layer)
                if best is None or float(density) > best[0]:
                    pads[layer] = (float(density), f"{net} {start} to {end}, {float(width):g} um wide, {name}")
        elif match := via.fullmatch(line):
            density, net, cut, at, cuts, name = match.groups()
            entry = layers.get(cut)
            if entry is None:
                unread(path, number, line)
            if entry["where"] is None:
                entry["where"] = f"{net} at {at}, {cuts} cuts"
            if cut == "Via4":
                vias.append((float(density), f"{net} at {at}, {cuts} cuts", tuple(map(float, at.split(",")))))
        elif match := verdict.fullmatch(line):
            result = {"verdict": match.group(1), "items": int(match.group(2)), "nets": match.group(3),
                      "scale": float(match.group(4)), "over": int(match.group(5)), "share": float(match.group(6)),
                      "unjudged": int(match.group(7))}
        elif line.startswith("error: "):
            errors.append(line)
        elif line.startswith(("python", "real", "user", "sys")) or not line.strip():
            continue
        else:
            unread(path, number, line)
    if result is None or not layers:
        raise Failure(f"{path}: no EM verdict line or no layer")
    if result["unjudged"] or errors:
        raise Failure(f"{path}: {result['unjudged']} items not judged, first: {(errors or ['?'])[0]}")

    # Via4 arrays that land on an SRAM's Metal4 pins
    at_sram = [(density, where) for density, where, (x, y) in vias
               if any(box[0] - 1 <= x <= box[2] + 1 and box[1] - 1 <= y <= box[3] + 1 for box in sram_boxes.values())]
    if len(sram_boxes) != len(srams) or not at_sram:
        raise Failure(f"{path}: Metal4 pins of {len(sram_boxes)} of {len(srams)} SRAMs and {len(at_sram)} Via4 arrays on them found")
    return layers, pads, result, max(at_sram)


def read_section(path, title):
    lines = lines_of(path)
    for index, line in enumerate(lines[:-1]):
        underline = lines[index + 1]
        if line.strip() == title and underline and set(underline) <= set("=-~^") and len(underline) >= len(title):
            body = []
            for following, next_line in zip(lines[index + 2:], lines[index + 3:] + [""]):
                if next_line and set(next_line) <= set("=-~^") and len(next_line) >= len(following) > 0:
                    break
                body.append(following)
            return " ".join(body)
    raise Failure(f"{path}: section '{title}' not found")


def first_estimate(path):
    grid = read_section(path, "Power grid")
    budget = read_section(path, "Power, drop and current")
    wanted = {
        "write_pj": (grid, rf"1024x64 write takes ({NUMBER}) pJ"),
        "via4_cuts": (grid, rf"= (\d+) Via4 cuts"),
        "low_mw": (budget, rf"first estimate is ({NUMBER}) to {NUMBER} mW"),
        "high_mw": (budget, rf"first estimate is {NUMBER} to ({NUMBER}) mW"),
        "sram_mw": (budget, rf"about ({NUMBER}) mW of it for each 1024x64"),
        "core_ma": (budget, rf"the core draws ({NUMBER}) mA"),
        "pad_ma": (budget, rf"({NUMBER}) mA for each of the six VDD pads"),
        "drop_pct": (budget, rf"static drop, each rail\s+- ({NUMBER})%"),
    }
    values = {}
    for key, (text, pattern) in wanted.items():
        match = re.search(pattern, text)
        if not match:
            raise Failure(f"{path}: '{pattern}' not found in its power sections")
        values[key] = float(match.group(1))
    return values


def read_settings(path):
    values = {}
    for line in lines_of(path):
        match = re.fullmatch(rf"set (\w+) ({NUMBER})", line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    wanted = ["strap_width", "strap_pitch", "ring_width", "sram_strap_width", "sram_strap_pitch", "sram_via4_minimum"]
    missing = [name for name in wanted if name not in values]
    if missing:
        raise Failure(f"{path}: no setting {', '.join(missing)}")
    return values


def table(title, header, rows, widths=None):
    out = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        out.append("   :widths: " + " ".join(map(str, widths)))
    out.append("")
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    out.append("")
    return out


def milli(value):
    return f"{1e3 * value:.2f}"


def number_or_text(value):
    try:
        return float(value)
    except ValueError:
        return value


def shown(value, unit, limit):
    if isinstance(value, str):
        return value
    text = f"{value:.4g}"
    if limit:
        text += f" ({100 * value / float(limit):.1f}%)"
    return text


def change(before, after):
    if isinstance(before, str) or isinstance(after, str):
        return ""
    if before == 0:
        return f"{after - before:+.4g}"
    return f"{after - before:+.4g} ({100 * (after / before - 1):+.0f}%)"


def report(arguments):
    run = Path(arguments.run)
    name = arguments.name
    instances = read_instances(run / "power" / "instances.tsv")
    clock_cells = read_clock_groups(run / "power" / "clocks.log")
    drops = [read_ir(run / "ir" / f"{net}.log") for net in ("VDD", "VSS")]
    bench, clocks = read_bench(run / "activity" / "run.log")
    window = read_window(run / "activity" / "run.log.cmd")
    activity = read_activity(run / "activity" / "activity.tcl")
    sustain, writes = read_workload(Path(arguments.workload))
    srams = {instance for instance, cell, *_ in instances if SRAM_CELL.match(cell)}
    layers, pads, em, sram_via = read_em(Path(arguments.em), srams)
    sources = read_sources(run / "ir" / "VDD.tcl")
    feeds = pad_currents(run / "ir" / "VDD.current.csv", sources)
    estimate = first_estimate(Path(arguments.spec))
    settings = read_settings(Path(arguments.settings))
    io = read_io(Path(arguments.io)) if arguments.io else None
    before = read_before(Path(arguments.before)) if arguments.before else None

    # power by group
    groups = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    macros = defaultdict(list)
    io_cells = 0.0
    for instance, cell, *watts in instances:
        if PAD_CELL.match(cell):
            group = "pads"
            if cell.startswith("sg13g2_IOPad"):
                io_cells += watts[3]
        elif SRAM_CELL.match(cell):
            group = "SRAMs"
            macros[cell].append(watts[3])
        elif instance in clock_cells:
            group = "clock tree"
        else:
            group = "core logic"
        groups[group] = [total + value for total, value in zip(groups[group], watts)]
    order = ["core logic", "clock tree", "SRAMs", "pads"]
    missing = [group for group in order if group not in groups]
    if missing or WIDE_SRAM not in macros:
        raise Failure(f"no instance in {', '.join(missing) or WIDE_SRAM}")
    total = sum(groups[group][3] for group in order)
    core = sum(groups[group][3] for group in order[:3])
    pad = groups["pads"][3]
    if abs(core - drops[0]["power"]) > 0.002 * core:
        raise Failure(f"core power {core:.5f} W differs from the VDD solver's {drops[0]['power']:.5f} W")
    if abs(sum(feeds) * CORE_VOLTS - core) > 0.02 * core:
        raise Failure(f"the VDD pads feed {1e3 * sum(feeds):.2f} mA, the core draws {1e3 * core / CORE_VOLTS:.2f} mA")

    # the I/O check must rest on this run's instance table
    if io:
        cells = io["cells"]
        expected_ma = 1e3 * SCALE * io_cells / PAD_VOLTS
        if cells["scale"] != SCALE or cells["volts"] != PAD_VOLTS:
            raise Failure(f"{arguments.io}: taken at {cells['scale']:g} times the workload and {cells['volts']:g} V, "
                          f"not {SCALE:g} and {PAD_VOLTS:g}")
        if abs(cells["ma"] - expected_ma) > 0.006 * expected_ma + 0.001:
            raise Failure(f"{arguments.io}: the I/O cells draw {cells['ma']:g} mA, but {expected_ma:.3f} mA in "
                          f"{run}/power/instances.tsv, so the log is from another power run")

    # workload as simulated
    end_ns, triggers, spacing, retries = float(bench["sustained"][0]), *map(int, bench["sustained"][1:])
    period_ns = clocks["clk"][0]
    cycles = int(bench["run"][1])
    link_ns = clocks.get("link_clk", (period_ns, 0))[0]
    run_ns = cycles * period_ns
    trigger_ns = spacing * link_ns
    sustained_ns = triggers * trigger_ns
    events, flagged = int(bench["scoreboard"][1]), int(bench["scoreboard"][2])
    if window:
        start_ns, stop_ns = window
        if "start" not in bench or "end" not in bench:
            raise Failure(f"{run}/activity: activity is counted from {start_ns:g} to {stop_ns:g} ns, but the bench "
                          "printed no sustained_start_ns or sustained_end_ns")
        if abs(start_ns - float(bench["start"][0])) > 1 or abs(stop_ns - float(bench["end"][0])) > 1:
            raise Failure(f"{run}/activity: activity is counted from {start_ns:g} to {stop_ns:g} ns, the sustained "
                          f"window is {bench['start'][0]} to {bench['end'][0]} ns")
        held = round((stop_ns - start_ns) / trigger_ns) + 1
        if abs((held - 1) * trigger_ns - (stop_ns - start_ns)) > retries * link_ns + 1:
            raise Failure(f"{run}/activity: the window of {stop_ns - start_ns:g} ns is no whole number of trigger spacings")
        span = "window"
        window_text = (f"triggers {triggers - held + 1} to {triggers} of the sustained phase, {start_ns:g} to "
                       f"{stop_ns:g} ns")
        span_text = f"{window_text} ({(stop_ns - start_ns) / 1e3:.1f} us, {100 * (stop_ns - start_ns) / run_ns:.0f}% of the run)"
    else:
        span = "whole run"
        window_text = "whole bench run"
        span_text = f"the whole bench run ({run_ns / 1e3:.1f} us)"

    def duty(pin):
        if pin not in activity:
            raise Failure(f"activity of {pin} not found")
        return activity[pin][1]

    def duties(pattern):
        return [duty(pin) for pin in activity if re.search(pattern, pin)]

    latency_men = duties(r"u_latency_buffer\d\.u_memory_\w+\.u_macro\.A_MEN$")
    latency_wen = duties(r"u_latency_buffer\d\.u_memory_\w+\.u_macro\.A_WEN$")
    derando_write = duties(r"u_derandomizer\.u_memory_\w+\.u_macro\.A_MEN$")
    derando_read = duties(r"u_derandomizer\.u_memory_\w+\.u_macro\.B_MEN$")
    out_valid = duty("out_valid")
    if len(latency_men) != 8 or len(latency_wen) != 8 or len(derando_write) != 2 or len(derando_read) != 2:
        raise Failure("activity of the ten SRAMs' enables not found")
    crossing = sorted(address - 0x40 for address, value in writes.items() if 0x40 <= address < 0x60 and value < 1023)
    kept = sorted({strip + step for strip in crossing for step in (-1, 0, 1) if 0 <= strip + step < 32})

    sources_text = ", ".join([Path(arguments.em).name] + ([Path(arguments.io).name] if io else []))
    out = [f".. generated by scripts/power_report.py from {run} and {sources_text}, run: {name}",
           ".. do not edit; run make power-report", ""]
    figures = [("activity", "", window_text, "", True)]

    def figure(quantity, unit, value, limit="", compare=True):
        figures.append((quantity, unit, value, limit, compare))

    out += table(f"Workload as simulated ({name})", ["Quantity", "Value"], [
        ["activity that the power rests on", span_text],
        ["bench run, ``clk`` cycles (whole run)", f"{cycles} at {period_ns:g} ns ({run_ns / 1e3:.1f} us)"],
        ["sustained phase (whole run)", f"{triggers} triggers every {spacing} link cycles, {sustained_ns / 1e3:.1f} us, "
                                        f"{100 * sustained_ns / run_ns:.0f}% of the run, {retries} retries"],
        ["events matched, flagged (whole run)", f"{events}, {flagged}"],
        ["strips that can cross (threshold written below 1023)", ", ".join(map(str, crossing)) or "none"],
        ["strips kept in every event, with neighbours", ", ".join(map(str, kept)) or "none"],
        [f"latency buffer macros, enabled / written cycles ({span})",
         f"{100 * min(latency_men):.1f}% to {100 * max(latency_men):.1f}% / {100 * min(latency_wen):.1f}%"],
        [f"derandomizer macros, write / read port enabled ({span})",
         f"{100 * min(derando_write):.1f}% / {100 * min(derando_read):.1f}%"],
        [f"``out_valid`` high ({span})", f"{100 * out_valid:.1f}%"],
    ], [45, 55])

    rows = []
    for group in order:
        internal, switching, leakage, watts = groups[group]
        label = group + (" (estimate)" if group == "SRAMs" else "")
        rows.append([label, milli(internal), milli(switching), milli(leakage), milli(watts), milli(SCALE * watts),
                     f"{100 * watts / total:.1f}%"])
        figure(f"power/workload/{group}", "mW", 1e3 * watts)
        figure(f"power/1.25x/{group}", "mW", 1e3 * SCALE * watts, compare=False)
    rows.append(["total", *(milli(sum(groups[group][index] for group in order)) for index in range(4)),
                 milli(SCALE * total), "100%"])
    figure("power/workload/total", "mW", 1e3 * total)
    figure("power/1.25x/total", "mW", 1e3 * SCALE * total, compare=False)
    out += table(f"Power by group, mW ({name})",
                 ["Group", "Internal", "Switching", "Leakage", "Workload", "1.25 x workload", "Share"], rows)

    out += table(f"Power by rail ({name})", ["Rail", "Workload", "1.25 x workload"], [
        [f"VDD, {CORE_VOLTS:g} V (core logic, clock tree, SRAMs)",
         f"{milli(core)} mW, {1e3 * core / CORE_VOLTS:.1f} mA", f"{milli(SCALE * core)} mW, {1e3 * SCALE * core / CORE_VOLTS:.1f} mA"],
        [f"IOVDD, {PAD_VOLTS:g} V (pads)",
         f"{milli(pad)} mW, {1e3 * pad / PAD_VOLTS:.1f} mA", f"{milli(SCALE * pad)} mW, {1e3 * SCALE * pad / PAD_VOLTS:.1f} mA"],
    ])
    for rail, watts, volts in (("VDD", core, CORE_VOLTS), ("IOVDD", pad, PAD_VOLTS)):
        figure(f"rail power/workload/{rail}", "mW", 1e3 * watts)
        figure(f"rail current/workload/{rail}", "mA", 1e3 * watts / volts, compare=False)
        figure(f"rail current/1.25x/{rail}", "mA", 1e3 * SCALE * watts / volts, compare=False)

    rows = []
    budget = estimate["drop_pct"]
    for drop in drops:
        supply = CORE_VOLTS
        rows.append([drop["net"], f"{1e3 * drop['worst_drop']:.2f} mV ({100 * drop['worst_drop'] / supply:.2f}%)",
                     f"{1e3 * SCALE * drop['worst_drop']:.2f} mV ({100 * SCALE * drop['worst_drop'] / supply:.2f}%)",
                     f"{budget:g}% ({10 * budget * supply:.0f} mV)", f"{1e3 * drop['max_current']:.2f} mA"])
        figure(f"drop/workload/{drop['net']}", "mV", 1e3 * drop["worst_drop"], 10 * budget * supply, compare=False)
        figure(f"drop/1.25x/{drop['net']}", "mV", 1e3 * SCALE * drop["worst_drop"], 10 * budget * supply)
    if io:
        for rail in ("IOVDD", "IOVSS"):
            drop = io["drop"][rail]
            if abs(drop["limit"] - 10 * budget * PAD_VOLTS) > 0.5:
                raise Failure(f"{arguments.io}: {rail} drop limit {drop['limit']:g} mV, the specification's {budget:g}% "
                              f"of {PAD_VOLTS:g} V is {10 * budget * PAD_VOLTS:g} mV")
            feed, feed_pad = max((entry["ma"], pad_name) for pad_name, entry in io["pad"][rail].items())
            rows.append([rail, f"{drop['mv'] / SCALE:.2f} mV ({0.1 * drop['mv'] / SCALE / PAD_VOLTS:.2f}%)",
                         f"{drop['mv']:.2f} mV ({0.1 * drop['mv'] / PAD_VOLTS:.2f}%)" + (" over" if drop["over"] else ""),
                         f"{budget:g}% ({drop['limit']:.0f} mV)", f"{feed / SCALE:.2f} mA ({feed_pad})"])
            figure(f"drop/workload/{rail}", "mV", drop["mv"] / SCALE, drop["limit"], compare=False)
            figure(f"drop/1.25x/{rail}", "mV", drop["mv"], drop["limit"])
    else:
        rows.append(["IOVDD, IOVSS", UNANALYSED, UNANALYSED, f"{budget:g}%", UNANALYSED])
        for rail in ("IOVDD", "IOVSS"):
            figure(f"drop/workload/{rail}", "mV", UNANALYSED, compare=False)
            figure(f"drop/1.25x/{rail}", "mV", UNANALYSED)
    out += table(f"Static drop ({name})", ["Rail", "Workload", "1.25 x workload", "Limit", "Largest branch current"], rows)
    if io:
        out += [f"The deepest IOVDD point is in {io['drop']['IOVDD']['where']} and the deepest IOVSS point in "
                f"{io['drop']['IOVSS']['where']}. For IOVDD and IOVSS the last column gives the current of the busiest "
                f"supply pad at the workload ({name}).", ""]

    rows = []
    for layer, entry in layers.items():
        estimate_note = " (estimate)" if entry.get("sram") else ""
        rows.append([layer + estimate_note, f"{entry['worst']:.4g} {entry['unit']}", f"{entry['limit']:.4g}",
                     f"{100 * entry['worst'] / entry['limit']:.1f}%", entry["where"] or ""])
        figure(f"density/1.25x/VDD VSS/{layer}", entry["unit"], entry["worst"], entry["limit"])
    rows.append(["Via4 on SRAM pins (estimate)", f"{sram_via[0]:.4g} mA/cut", f"{layers['Via4']['limit']:.4g}",
                 f"{100 * sram_via[0] / layers['Via4']['limit']:.1f}%", sram_via[1]])
    figure("density/1.25x/VDD VSS/Via4 on SRAM pins", "mA/cut", sram_via[0], layers["Via4"]["limit"])
    out += table(f"Worst current density at {em['scale']:g} x workload, VDD and VSS ({name})",
                 ["Layer", "Worst", "Limit (60%)", "Of limit", "Where"], rows, [14, 16, 12, 10, 48])
    rows = [[layer, f"{density:.4g} mA/um", f"{layers[layer]['limit']:.4g}", f"{100 * density / layers[layer]['limit']:.1f}%", where]
            for layer, (density, where) in pads.items()]
    if not rows:
        raise Failure("no pad connection in the EM items")
    for layer, (density, where) in pads.items():
        figure(f"pad connection/1.25x/VDD VSS/{layer}", "mA/um", density, layers[layer]["limit"])
    out += table(f"Worst current density in the pad connections at {em['scale']:g} x workload ({name})",
                 ["Layer", "Worst", "Limit (60%)", "Of limit", "Where"], rows, [14, 16, 12, 10, 48])
    worst_feed = max(range(len(feeds)), key=lambda index: feeds[index])
    box = sources[worst_feed]
    out += [f"The VDD pads feed {', '.join(f'{1e3 * SCALE * value:.1f}' for value in sorted(feeds, reverse=True))} mA "
            f"at {SCALE:g} x workload ({sum(feeds) * 1e3 * SCALE:.1f} mA in all). The largest enters the bond pad at "
            f"{(box[1] + box[3]) / 2:g}, {(box[2] + box[4]) / 2:g} um ({name}).", ""]
    out += [f"The EM check judged {em['items']} items of {em['nets']}: {em['verdict']}, {em['over']} over "
            f"{em['share']:g}% of the DC limit.", ""]
    figure("pad current/1.25x/VDD/largest", "mA", 1e3 * SCALE * max(feeds))

    # I/O supply rings
    if io:
        rows = []
        by_layer = {}
        for rail in ("IOVDD", "IOVSS"):
            for layer, entry in io["ring"][rail].items():
                if layer not in by_layer or entry["percent"] > by_layer[layer][1]["percent"]:
                    by_layer[layer] = (rail, entry)
        for layer, (rail, entry) in by_layer.items():
            rows.append([f"ring, {layer}", f"{entry['density']:.3g} mA/um", f"{entry['limit']:.3g}",
                         f"{entry['percent']:.1f}%" + (" over" if entry["over"] else ""), f"{rail} in {entry['where']}"])
            figure(f"io ring/1.25x/{layer}", "mA/um", entry["density"], entry["limit"])
        for rail in ("IOVDD", "IOVSS"):
            for pad_name, entry in sorted(io["pad"][rail].items(), key=lambda item: -item[1]["ma"]):
                rows.append([f"{pad_name}, {entry['layer']}", f"{entry['density']:.3g} mA/um", f"{entry['limit']:.3g}",
                             f"{entry['percent']:.1f}%" + (" over" if entry["over"] else ""),
                             f"{entry['ma']:.3g} mA, exit bar and opening strip on {len(entry['layers'])} layers "
                             f"({entry['layers'][0]} to {entry['layers'][-1]})"])
                figure(f"io pad connection/1.25x/{pad_name}", "mA/um", entry["density"], entry["limit"], compare=False)
                figure(f"io pad current/1.25x/{pad_name}", "mA", entry["ma"], compare=False)
            busiest = max(io["pad"][rail].values(), key=lambda entry: entry["percent"])
            figure(f"io pad connection/1.25x/{rail}", "mA/um", busiest["density"], busiest["limit"])
        if not io["vias"].startswith("none "):
            raise Failure(f"{arguments.io}: vias line not parsed: {io['vias'][:80]}")
        rows.append(["vias", "none", "", "", "no via on IOVDD or IOVSS in the database"])
        out += table(f"Worst current density of the I/O supply rings at {SCALE:g} x workload ({name})",
                     ["Item", "Worst", "Limit (60%)", "Of limit", "Where"], rows, [18, 14, 10, 10, 48])
        out += [f"The I/O cells draw {io['cells']['ma']:.3g} mA from IOVDD at {SCALE:g} x workload, and IOVSS returns "
                f"the same current. The I/O supply check gives {io['verdict']['verdict']}, {io['verdict']['over']} over "
                f"60% of the DC limit ({name}).", ""]
    else:
        figure("io ring/1.25x", "mA/um", UNANALYSED)
        figure("io pad connection/1.25x", "mA/um", UNANALYSED)

    # first estimate and re-derived grid
    wide = max(macros[WIDE_SRAM])
    core_ma = 1e3 * SCALE * core / CORE_VOLTS
    wide_ma = 1e3 * SCALE * wide / CORE_VOLTS
    out += table(f"First estimate and measured figure ({name})", ["Quantity", "First estimate", "Measured"], [
        ["power at the workload", f"{estimate['low_mw']:g} to {estimate['high_mw']:g} mW", f"{milli(total)} mW"],
        ["core grid power at the workload", f"{estimate['high_mw']:g} mW (all of it)", f"{milli(core)} mW"],
        ["core current at 1.25 x workload", f"{estimate['core_ma']:g} mA", f"{core_ma:.1f} mA"],
        ["current of one VDD pad at 1.25 x workload", f"{estimate['pad_ma']:g} mA",
         f"{1e3 * SCALE * max(feeds):.1f} mA (largest of {len(feeds)})"],
        ["1024x64 macro at the workload (estimate)", f"{estimate['sram_mw']:g} mW while reading", f"{milli(wide)} mW"],
    ])

    top_limit = min(layers["TopMetal1"]["limit"], layers["TopMetal2"]["limit"])
    metal5_limit = layers["Metal5"]["limit"]
    via4_limit = layers["Via4"]["limit"]
    write_ma = estimate["write_pj"] * 1e-12 * 100e6 * SCALE / CORE_VOLTS * 1e3
    sram_pitch_count = settings["sram_strap_pitch"]
    out += table(f"Grid sizes from the measured current ({name})", ["Item", "Required", "Set"], [
        ["TopMetal1 and TopMetal2 strap, whole core current in one strap",
         f"{core_ma:.1f} / {top_limit:g} = {core_ma / top_limit:.2f} um", f"{settings['strap_width']:g} um every {settings['strap_pitch']:g} um"],
        ["core ring, whole core current in one side",
         f"{core_ma:.1f} / {top_limit:g} = {core_ma / top_limit:.2f} um", f"{settings['ring_width']:g} um"],
        ["Metal5 straps over a 1024x64 macro, one net (estimate)",
         f"{wide_ma:.2f} / {metal5_limit:g} = {wide_ma / metal5_limit:.2f} um in all", f"{settings['sram_strap_width']:g} um every {sram_pitch_count:g} um"],
        ["Via4 cuts, one net of a 1024x64 macro, workload (estimate)",
         f"{wide_ma:.2f} / {via4_limit:g} = {math.ceil(wide_ma / via4_limit)}", f"at least {settings['sram_via4_minimum']:g}"],
        ["Via4 cuts, one net of a 1024x64 macro, a write every cycle (estimate)",
         f"{write_ma:.1f} / {via4_limit:g} = {math.ceil(write_ma / via4_limit - 1e-9)}", f"at least {settings['sram_via4_minimum']:g}"],
    ])

    # against an earlier run
    if before is not None:
        rows = []
        for quantity, unit, value, limit, compare in figures:
            if not compare:
                continue
            key = quantity
            while key not in before and "/" in key:
                key = key.rsplit("/", 1)[0]
            if key in before:
                old_unit, old_value, old_limit = before[key]
                if old_unit != unit and not isinstance(number_or_text(old_value), str):
                    raise Failure(f"{arguments.before}: {key} in {old_unit}, this run gives {unit}")
                old = number_or_text(old_value)
                old_text = shown(old, unit, old_limit)
            else:
                old, old_text = "not listed", "not listed"
            label = quantity.replace("/1.25x", "/1.25 x workload").replace("/", ", ")
            rows.append([label, unit, old_text, shown(value, unit, limit), change(old, value)])
        out += table(f"{name} against {arguments.before_name}",
                     ["Quantity", "Unit", arguments.before_name, name, "Change"], rows, [34, 10, 20, 20, 16])
        out += [f"A drop is followed by its share of the {budget:g}% limit, and a current density by its share of "
                "60% of the DC limit.", ""]

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            stream.write(f"# generated by scripts/power_report.py from {run} and {sources_text}, run: {name}\n")
            writer = csv.writer(stream, lineterminator="\n")
            writer.writerow(CSV_COLUMNS)
            for quantity, unit, value, limit, _ in figures:
                writer.writerow([quantity, unit, value if isinstance(value, str) else f"{value:.6g}",
                                 limit if isinstance(limit, str) else f"{limit:.6g}"])

    Path(arguments.out).write_text("\n".join(out).rstrip() + "\n")
    print(f"wrote {arguments.out}: {milli(total)} mW, core {milli(core)} mW, pads {milli(pad)} mW, "
          f"EM {em['verdict']}, drop VDD {drops[0]['percent']:.2f}%"
          + (f", I/O supply {io['verdict']['verdict']}" if io else ""))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of the sign-off command's output")
    parser.add_argument("--name", required=True, help="run name printed with every figure")
    parser.add_argument("--em", required=True, help="scripts/check_em.py output with every item")
    parser.add_argument("--io", help="scripts/check_io_supply.py output on the same instance table")
    parser.add_argument("--csv", help="main figures as CSV")
    parser.add_argument("--before", help="CSV of an earlier run, written by this script")
    parser.add_argument("--before-name", help="name of the earlier run")
    parser.add_argument("--workload", default="tests/cases/workload.cmd")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", default="doc/power_figures.rst")
    arguments = parser.parse_args()
    if bool(arguments.before) != bool(arguments.before_name):
        parser.error("--before and --before-name go together")
    try:
        return report(arguments)
    except Failure as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
