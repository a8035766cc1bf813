#!/usr/bin/env python3
import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of the sign-off command's output")
    parser.add_argument("--name", required=True, help="run name printed with every figure")
    parser.add_argument("--em", required=True, help="scripts/check_em.py output with every item")
    parser.add_argument("--workload", default="tests/cases/workload.cmd")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", default="doc/power_figures.rst")
    arguments = parser.parse_args()
    run = Path(arguments.run)
    name = arguments.name

    try:
        instances = read_instances(run / "power" / "instances.tsv")
        clock_cells = read_clock_groups(run / "power" / "clocks.log")
        drops = [read_ir(run / "ir" / f"{net}.log") for net in ("VDD", "VSS")]
        bench, clocks = read_bench(run / "activity" / "run.log")
        activity = read_activity(run / "activity" / "activity.tcl")
        sustain, writes = read_workload(Path(arguments.workload))
        srams = {instance for instance, cell, *_ in instances if SRAM_CELL.match(cell)}
        layers, pads, em, sram_via = read_em(Path(arguments.em), srams)
        sources = read_sources(run / "ir" / "VDD.tcl")
        feeds = pad_currents(run / "ir" / "VDD.current.csv", sources)
        estimate = first_estimate(Path(arguments.spec))
        settings = read_settings(Path(arguments.settings))
    except Failure as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    # power by group
    groups = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    macros = defaultdict(list)
    for instance, cell, *watts in instances:
        if PAD_CELL.match(cell):
            group = "pads"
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
        print(f"error: no instance in {', '.join(missing) or WIDE_SRAM}", file=sys.stderr)
        return 1
    total = sum(groups[group][3] for group in order)
    core = sum(groups[group][3] for group in order[:3])
    pad = groups["pads"][3]
    if abs(core - drops[0]["power"]) > 0.002 * core:
        print(f"error: core power {core:.5f} W differs from the VDD solver's {drops[0]['power']:.5f} W", file=sys.stderr)
        return 1

    if abs(sum(feeds) * CORE_VOLTS - core) > 0.02 * core:
        print(f"error: the VDD pads feed {1e3 * sum(feeds):.2f} mA, the core draws {1e3 * core / CORE_VOLTS:.2f} mA", file=sys.stderr)
        return 1

    # workload as simulated
    end_ns, triggers, spacing, retries = float(bench["sustained"][0]), *map(int, bench["sustained"][1:])
    period_ns = clocks["clk"][0]
    cycles = int(bench["run"][1])
    link_ns = clocks.get("link_clk", (period_ns, 0))[0]
    run_ns = cycles * period_ns
    sustained_ns = triggers * spacing * link_ns
    events, flagged = int(bench["scoreboard"][1]), int(bench["scoreboard"][2])

    def duty(pin):
        if pin not in activity:
            raise KeyError(pin)
        return activity[pin][1]

    try:
        latency_men = [duty(pin) for pin in activity if re.search(r"u_latency_buffer\d\.u_memory_\w+\.u_macro\.A_MEN$", pin)]
        latency_wen = [duty(pin) for pin in activity if re.search(r"u_latency_buffer\d\.u_memory_\w+\.u_macro\.A_WEN$", pin)]
        derando_write = [duty(pin) for pin in activity if re.search(r"u_derandomizer\.u_memory_\w+\.u_macro\.A_MEN$", pin)]
        derando_read = [duty(pin) for pin in activity if re.search(r"u_derandomizer\.u_memory_\w+\.u_macro\.B_MEN$", pin)]
        out_valid = duty("out_valid")
    except KeyError as error:
        print(f"error: activity of {error} not found", file=sys.stderr)
        return 1
    if len(latency_men) != 8 or len(latency_wen) != 8 or len(derando_write) != 2 or len(derando_read) != 2:
        print("error: activity of the ten SRAMs' enables not found", file=sys.stderr)
        return 1
    crossing = sorted(address - 0x40 for address, value in writes.items() if 0x40 <= address < 0x60 and value < 1023)
    kept = sorted({strip + step for strip in crossing for step in (-1, 0, 1) if 0 <= strip + step < 32})

    out = [f".. generated by scripts/power_report.py from {run} and {Path(arguments.em).name}, run: {name}",
           ".. do not edit; run make power-report", ""]

    out += table(f"Workload as simulated ({name})", ["Quantity", "Value"], [
        ["bench run, ``clk`` cycles", f"{cycles} at {period_ns:g} ns ({run_ns / 1e3:.1f} us)"],
        ["sustained phase", f"{triggers} triggers every {spacing} link cycles, {sustained_ns / 1e3:.1f} us, "
                            f"{100 * sustained_ns / run_ns:.0f}% of the run, {retries} retries"],
        ["events matched, flagged", f"{events}, {flagged}"],
        ["strips that can cross (threshold written below 1023)", ", ".join(map(str, crossing)) or "none"],
        ["strips kept in every event, with neighbours", ", ".join(map(str, kept)) or "none"],
        ["latency buffer macros, enabled / written cycles", f"{100 * min(latency_men):.1f}% to {100 * max(latency_men):.1f}% / "
                                                             f"{100 * min(latency_wen):.1f}%"],
        ["derandomizer macros, write / read port enabled", f"{100 * min(derando_write):.1f}% / {100 * min(derando_read):.1f}%"],
        ["``out_valid`` high", f"{100 * out_valid:.1f}%"],
    ], [45, 55])

    rows = []
    for group in order:
        internal, switching, leakage, watts = groups[group]
        label = group + (" (estimate)" if group == "SRAMs" else "")
        rows.append([label, milli(internal), milli(switching), milli(leakage), milli(watts), milli(SCALE * watts),
                     f"{100 * watts / total:.1f}%"])
    rows.append(["total", *(milli(sum(groups[group][index] for group in order)) for index in range(4)),
                 milli(SCALE * total), "100%"])
    out += table(f"Power by group, mW ({name})",
                 ["Group", "Internal", "Switching", "Leakage", "Workload", "1.25 x workload", "Share"], rows)

    out += table(f"Power by rail ({name})", ["Rail", "Workload", "1.25 x workload"], [
        [f"VDD, {CORE_VOLTS:g} V (core logic, clock tree, SRAMs)",
         f"{milli(core)} mW, {1e3 * core / CORE_VOLTS:.1f} mA", f"{milli(SCALE * core)} mW, {1e3 * SCALE * core / CORE_VOLTS:.1f} mA"],
        [f"IOVDD, {PAD_VOLTS:g} V (pads)",
         f"{milli(pad)} mW, {1e3 * pad / PAD_VOLTS:.1f} mA", f"{milli(SCALE * pad)} mW, {1e3 * SCALE * pad / PAD_VOLTS:.1f} mA"],
    ])

    rows = []
    budget = estimate["drop_pct"]
    for drop in drops:
        supply = CORE_VOLTS
        rows.append([drop["net"], f"{1e3 * drop['worst_drop']:.2f} mV ({100 * drop['worst_drop'] / supply:.2f}%)",
                     f"{1e3 * SCALE * drop['worst_drop']:.2f} mV ({100 * SCALE * drop['worst_drop'] / supply:.2f}%)",
                     f"{budget:g}% ({10 * budget * supply:.0f} mV)", f"{1e3 * drop['max_current']:.2f} mA"])
    rows.append(["IOVDD, IOVSS", "not analysed", "not analysed", f"{budget:g}%", "not analysed"])
    out += table(f"Static drop ({name})", ["Rail", "Workload", "1.25 x workload", "Limit", "Largest branch current"], rows)

    rows = []
    for layer, entry in layers.items():
        estimate_note = " (estimate)" if entry.get("sram") else ""
        rows.append([layer + estimate_note, f"{entry['worst']:.4g} {entry['unit']}", f"{entry['limit']:.4g}",
                     f"{100 * entry['worst'] / entry['limit']:.1f}%", entry["where"] or ""])
    rows.append(["Via4 on SRAM pins (estimate)", f"{sram_via[0]:.4g} mA/cut", f"{layers['Via4']['limit']:.4g}",
                 f"{100 * sram_via[0] / layers['Via4']['limit']:.1f}%", sram_via[1]])
    out += table(f"Worst current density at {em['scale']:g} x workload, VDD and VSS ({name})",
                 ["Layer", "Worst", "Limit (60%)", "Of limit", "Where"], rows, [14, 16, 12, 10, 48])
    rows = [[layer, f"{density:.4g} mA/um", f"{layers[layer]['limit']:.4g}", f"{100 * density / layers[layer]['limit']:.1f}%", where]
            for layer, (density, where) in pads.items()]
    if not rows:
        print("error: no pad connection in the EM items", file=sys.stderr)
        return 1
    out += table(f"Worst current density in the pad connections at {em['scale']:g} x workload ({name})",
                 ["Layer", "Worst", "Limit (60%)", "Of limit", "Where"], rows, [14, 16, 12, 10, 48])
    worst_feed = max(range(len(feeds)), key=lambda index: feeds[index])
    box = sources[worst_feed]
    out += [f"The VDD pads feed {', '.join(f'{1e3 * SCALE * value:.1f}' for value in sorted(feeds, reverse=True))} mA "
            f"at {SCALE:g} x workload ({sum(feeds) * 1e3 * SCALE:.1f} mA in all); the largest enters the bond pad at "
            f"{(box[1] + box[3]) / 2:g}, {(box[2] + box[4]) / 2:g} um ({name}).", ""]
    out += [f"The EM check judged {em['items']} items of {em['nets']}: {em['verdict']}, {em['over']} over "
            f"{em['share']:g}% of the DC limit.", ""]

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

    Path(arguments.out).write_text("\n".join(out).rstrip() + "\n")
    print(f"wrote {arguments.out}: {milli(total)} mW, core {milli(core)} mW, pads {milli(pad)} mW, "
          f"EM {em['verdict']}, drop VDD {100 * drops[0]['percent'] / 100:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
