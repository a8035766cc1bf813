#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
TECH_LEF = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef"
IO_LEF = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_io" / "lef" / "sg13g2_io.lef"
SETTINGS = Path(__file__).resolve().parents[1] / "flow" / "settings.tcl"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
RINGS = {"IOVDD": ("iovdd", "sg13g2_IOPadIOVdd"), "IOVSS": ("iovss", "sg13g2_IOPadIOVss")}
SLACK_UM = 0.001

DUMP = r"""
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
out = open(sys.argv[2], "w")


def um(value):
    return "%.4f" % (value / unit)


for inst in block.getInsts():
    master = inst.getMaster()
    if not master.getType().startswith("PAD"):
        continue
    box = inst.getBBox()
    outer = odb.Point(master.getWidth() // 2, 0)
    inst.getTransform().apply(outer)
    out.write("\t".join(["cell", inst.getName().replace("\\", ""), master.getName(), um(box.xMin()), um(box.yMin()),
                         um(box.xMax()), um(box.yMax()), um(outer.x()), um(outer.y())]) + "\n")
for name in sys.argv[3:]:
    net = block.findNet(name)
    if net is None:
        out.write("missing\t%s\n" % name)
        continue
    if net.getWire() is not None:
        out.write("routed\t%s\n" % name)
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                fields = ["via", name, via.getName()]
            else:
                fields = ["wire", name, box.getTechLayer().getName()]
            out.write("\t".join(fields + [um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())]) + "\n")
out.write("end\n")
out.close()
"""


class Failure(Exception):
    pass


def words_of(line):
    return line.split("#", 1)[0].replace(";", " ; ").split()


def read_tech(path, share):
    if not path.is_file():
        raise Failure(f"technology LEF {path} not found")
    sheet, limits, layer = {}, {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = words_of(line)
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and words[1:] == [layer]:
            layer = None
        elif layer and words[:2] == ["RESISTANCE", "RPERSQ"]:
            match = re.fullmatch(r"\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;\s*", line.split("#", 1)[0])
            if match is None:
                raise Failure(f"{path.name}:{number}: RESISTANCE RPERSQ not read: {line.strip()}")
            sheet[layer] = float(match.group(1))
        elif "DCCURRENTDENSITY" in words:
            match = re.fullmatch(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;\s*", line.split("#", 1)[0])
            if layer is None or match is None:
                raise Failure(f"{path.name}:{number}: DCCURRENTDENSITY not read: {line.strip()}")
            limits[layer] = share * float(match.group(1))
    return sheet, limits


def read_macros(path):
    if not path.is_file():
        raise Failure(f"pad library LEF {path} not found")
    macros, macro, pin, layer = {}, None, None, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = words_of(line)
        if words[:1] == ["MACRO"]:
            macro = macros.setdefault(words[1], {"size": None, "pins": {}})
        elif macro is None:
            continue
        elif words[:1] == ["SIZE"]:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            pin = macro["pins"].setdefault(words[1], [])
        elif words[:1] == ["OBS"]:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin is not None:
            try:
                pin.append((layer, *map(float, words[1:5])))
            except ValueError:
                raise Failure(f"{path.name}:{number}: RECT not read: {line.strip()}")
    return macros


def read_power(path):
    if not path.is_file():
        raise Failure(f"instance table {path} not found")
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path.name}: columns are {header}, expected {COLUMNS}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                values = []
            if len(fields) != len(COLUMNS) or len(values) != 4 or not all(map(math.isfinite, values)):
                raise Failure(f"{path.name}:{number}: not read: {line.strip()}")
            power[fields[0]] = values[3]
    return power


def dump_layout(odb_path, nets, folder):
    script, table = Path(folder) / "dump.py", Path(folder) / "pads.tsv"
    script.write_text(DUMP)
    command = ["openroad", "-python", "-no_splash", str(script), str(odb_path), str(table), *nets]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"layout dump did not run: {error}")
    lines = table.read_text().splitlines() if table.is_file() else []
    if not lines or lines[-1] != "end":
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        raise Failure(f"layout dump of {odb_path} did not finish:\n{tail}")
    return [line.split("\t") for line in lines[:-1]]


def settings_pads(path):
    if not path.is_file():
        raise Failure(f"{path} not found")
    text = path.read_text()
    match = re.search(r"set pad_sides \{(.*?)\n\}", text, re.S)
    if match is None:
        raise Failure(f"{path.name}: pad_sides not found")
    return re.findall(r"\bu_pad_io(?:vdd|vss)_\w+", match.group(1))


def run_of(rects, low, high):
    """Conductance factor (width over length) and narrowest width of a strip between two ring positions."""
    edges = sorted({low, high, *(min(max(value, low), high) for rect in rects for value in (rect[0], rect[2]))})
    squares, narrowest = 0.0, math.inf
    for left, right in zip(edges, edges[1:]):
        if right - left < SLACK_UM:
            continue
        covering = [rect for rect in rects if rect[0] <= left + SLACK_UM and rect[2] >= right - SLACK_UM]
        spans = sorted((rect[1], rect[3]) for rect in covering)
        width, top = 0.0, -math.inf
        for bottom, upper in spans:
            width += max(0.0, upper - max(bottom, top))
            top = max(top, upper)
        if width <= 0:
            return 0.0, 0.0
        squares += (right - left) / width
        narrowest = min(narrowest, width)
    return 1.0 / squares, narrowest


def straight_element(master, pin, sheet, low, high):
    """Per layer conductance (S) and current density per ampere in that layer (1/um) of part of a pad row cell."""
    layers = {}
    by_layer = defaultdict(list)
    for layer, *rect in master["pins"][pin]:
        # Shapes on the outer edge are the opening strip toward the bond pad and carry no ring current.
        if rect[1] > SLACK_UM:
            by_layer[layer].append(rect)
    for layer, rects in by_layer.items():
        factor, narrowest = run_of(rects, low, high)
        if factor > 0 and layer in sheet:
            layers[layer] = (factor / sheet[layer], 1.0 / narrowest)
    return layers


def corner_element(master, pin, sheet):
    # The corner's abstract shows its ring only as 2 um stubs on the two abutting edges. Each stub is taken as an
    # L-shaped band of the stub's width around the corner, as long as its centre line.
    size = master["size"][0]
    layers = {}
    by_layer = defaultdict(list)
    for layer, *rect in master["pins"][pin]:
        if rect[2] >= size - SLACK_UM and rect[0] >= size - 2.0 - SLACK_UM:
            by_layer[layer].append((rect[1], rect[3]))
    for layer, bands in by_layer.items():
        if layer not in sheet:
            continue
        parts = [(high - low) / (2 * (size - (low + high) / 2)) / sheet[layer] for low, high in bands]
        total = sum(parts)
        layers[layer] = (total, max(part / total / (high - low) for part, (low, high) in zip(parts, bands)))
    return layers


def solve(size, branches, injections):
    rows = [defaultdict(float) for _ in range(size)]
    for first, second, conductance in branches:
        rows[first][first] += conductance
        if second is not None:
            rows[second][second] += conductance
            rows[first][second] -= conductance
            rows[second][first] -= conductance
    scale = max(abs(row[index]) for index, row in enumerate(rows))
    values = list(injections)
    for pivot in range(size):
        row = rows[pivot]
        if row[pivot] <= 1e-9 * scale:
            raise Failure("part of the ring is not fed")
        for other in [index for index in row if index > pivot]:
            factor = rows[other].pop(pivot) / row[pivot]
            for column, value in row.items():
                if column > pivot:
                    rows[other][column] -= factor * value
            values[other] -= factor * values[pivot]
    result = [0.0] * size
    for pivot in reversed(range(size)):
        row = rows[pivot]
        known = sum(value * result[column] for column, value in row.items() if column > pivot)
        result[pivot] = (values[pivot] - known) / row[pivot]
    return result


def ring_order(cells, macros):
    corners = [cell for cell in cells if macros[cell["master"]]["size"][0] == macros[cell["master"]]["size"][1]]
    rows = [cell for cell in cells if cell not in corners]
    if len(corners) != 4:
        raise Failure(f"{len(corners)} corner cells, expected 4")
    bounds = [min(cell["box"][0] for cell in cells), min(cell["box"][1] for cell in cells),
              max(cell["box"][2] for cell in cells), max(cell["box"][3] for cell in cells)]
    left, bottom, right, top = bounds

    def corner_at(x, y):
        found = [cell for cell in corners
                 if cell["box"][0] <= x <= cell["box"][2] and cell["box"][1] <= y <= cell["box"][3]]
        if len(found) != 1:
            raise Failure(f"no corner cell at {x:g},{y:g}")
        return found[0]

    # south from west to east, then east, north and west, each between its two corners
    sides = [("south", 1, corner_at(left, bottom), corner_at(right, bottom), 0),
             ("east", 2, corner_at(right, bottom), corner_at(right, top), 1),
             ("north", 3, corner_at(right, top), corner_at(left, top), 0),
             ("west", 0, corner_at(left, top), corner_at(left, bottom), 1)]
    order, placed = [], set()
    for side, edge, start, end, axis in sides:
        forward = side in ("south", "east")
        members = sorted((cell for cell in rows if abs(cell["box"][edge] - bounds[edge]) < SLACK_UM),
                         key=lambda cell: cell["box"][axis], reverse=not forward)
        order.append(start)
        position = start["box"][axis + 2] if forward else start["box"][axis]
        for cell in members:
            box = cell["box"]
            if abs(cell["outer"][1 - axis] - bounds[edge]) > SLACK_UM:
                raise Failure(f"{cell['name']} on the {side} side does not face out")
            near, far = (box[axis], box[axis + 2]) if forward else (box[axis + 2], box[axis])
            if abs(near - position) > SLACK_UM:
                raise Failure(f"ring is open or overlaps at {cell['name']} on the {side} side "
                              f"({near:g} against {position:g})")
            order.append(cell)
            placed.add(cell["name"])
            position = far
        near = end["box"][axis] if forward else end["box"][axis + 2]
        if abs(near - position) > SLACK_UM:
            raise Failure(f"ring is open before {end['name']} on the {side} side")
    stray = [cell["name"] for cell in rows if cell["name"] not in placed]
    if stray:
        raise Failure(f"pad row cells off the ring: {' '.join(stray[:5])}")
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instance table of the sign-off power run")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--blockages", required=True, help="fill blockage list of the finish step, with the exit bars")
    parser.add_argument("--lef", default=str(TECH_LEF))
    parser.add_argument("--io-lef", default=str(IO_LEF))
    parser.add_argument("--settings", default=str(SETTINGS))
    parser.add_argument("--without", nargs="*", default=[], help="supply pads left out of the feed")
    parser.add_argument("--supply", type=float, default=3.3)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--drop", type=float, default=0.02)
    parser.add_argument("--share", type=float, default=0.6)
    arguments = parser.parse_args()

    try:
        sheet, limits = read_tech(Path(arguments.lef), arguments.share)
        macros = read_macros(Path(arguments.io_lef))
        power = read_power(Path(arguments.power))
        expected = settings_pads(Path(arguments.settings))
        if not Path(arguments.odb).is_file():
            raise Failure(f"database {arguments.odb} not found")
        if not Path(arguments.blockages).is_file():
            raise Failure(f"blockage list {arguments.blockages} not found")
        with open(arguments.blockages) as stream:
            top_bars = [tuple(bar) for bar in json.load(stream).get("exit_bars", [])]
        with tempfile.TemporaryDirectory() as folder:
            table = dump_layout(arguments.odb, list(RINGS), folder)
        return check(arguments, sheet, limits, macros, power, expected, table, top_bars)
    except Failure as error:
        print(f"error: {error}")
        print("IO SUPPLY FAIL: not judged")
        return 1


def abuts(bar, box):
    for axis in (0, 1):
        other = 1 - axis
        touching = abs(bar[axis + 2] - box[axis]) < SLACK_UM or abs(bar[axis] - box[axis + 2]) < SLACK_UM
        if touching and bar[other] >= box[other] - SLACK_UM and bar[other + 2] <= box[other + 2] + SLACK_UM:
            return True
    return False


def mark(passed):
    return "" if passed else " OVER"


def check(arguments, sheet, limits, macros, power, expected, table, top_bars):
    cells, shapes = [], defaultdict(list)
    for fields in table:
        if fields[0] == "cell":
            if fields[2] not in macros:
                raise Failure(f"{fields[1]}: master {fields[2]} is not in {Path(arguments.io_lef).name}")
            cells.append({"name": fields[1], "master": fields[2], "box": tuple(map(float, fields[3:7])),
                          "outer": tuple(map(float, fields[7:9]))})
        elif fields[0] == "missing":
            raise Failure(f"{fields[1]} is not a net of {arguments.odb}")
        elif fields[0] == "routed":
            raise Failure(f"{fields[1]} has signal wiring, which this check does not model")
        elif fields[0] == "via":
            raise Failure(f"{fields[1]} has a via {fields[2]} at {fields[3]},{fields[4]}, "
                          "which this check does not model")
        else:
            shapes[fields[1]].append((fields[2], *map(float, fields[3:7])))
    for cell in cells:
        for pin in ("iovdd", "iovss"):
            if not macros[cell["master"]]["pins"].get(pin):
                raise Failure(f"{cell['master']} has no {pin} pin in {Path(arguments.io_lef).name}")
    names = {cell["name"] for cell in cells}
    for pad in expected:
        if f"{pad}.u_cell" not in names:
            raise Failure(f"{pad} of {Path(arguments.settings).name} is not in the layout")
    for pad in arguments.without:
        if pad not in expected:
            raise Failure(f"{pad} is not an I/O supply pad")
    order = ring_order(cells, macros)

    # pad currents
    # The io library's typical corner is characterised at 3.3 V, so the table's power is 3.3 V times the mean
    # current. All of a pad cell's power is put on IOVDD, although a small part of its internal power is on VDD.
    amperes, outputs = {}, 0.0
    for cell in cells:
        if cell["master"].startswith("sg13g2_IOPad"):
            if cell["name"] not in power:
                raise Failure(f"{cell['name']} is not in the instance table")
            amperes[cell["name"]] = arguments.scale * power[cell["name"]] / arguments.supply
            if cell["master"].startswith("sg13g2_IOPadOut"):
                outputs += amperes[cell["name"]]
    total = sum(amperes.values())
    print(f"I/O cells: {1e3 * total:.3g} mA at {arguments.scale:g} times the workload's power and "
          f"{arguments.supply:g} V, {1e3 * outputs:.3g} mA of it in the output pads, taken on both IOVDD and IOVSS")

    verdicts, worst = [], {}
    for net, (pin, feed_master) in RINGS.items():
        # ring network
        nodes, branches, elements, sinks, feeds = 0, [], [], defaultdict(float), []
        for cell in order:
            master = macros[cell["master"]]
            width = master["size"][0]
            if master["size"][0] == master["size"][1]:
                parts = [(corner_element(master, pin, sheet), cell["name"])]
            else:
                parts = [(straight_element(master, pin, sheet, 0.0, width / 2), cell["name"]),
                         (straight_element(master, pin, sheet, width / 2, width), cell["name"])]
                sinks[nodes + 1] += amperes.get(cell["name"], 0.0)
                if cell["master"] == feed_master:
                    feeds.append((cell, nodes + 1))
            for layers, name in parts:
                conductance = sum(value[0] for value in layers.values())
                if conductance <= 0:
                    raise Failure(f"{net} ring is open in {name} ({cell['master']})")
                following = nodes + 1
                elements.append((nodes, following, layers, name))
                branches.append((nodes, following, conductance))
                nodes = following
        # close the loop on the first node
        branches = [(a, 0 if b == nodes else b, g) for a, b, g in branches]
        elements = [(a, 0 if b == nodes else b, layers, name) for a, b, layers, name in elements]
        listed = sorted(pad for pad in expected if pad.startswith(f"u_pad_{pin}_"))
        placed = sorted(cell["name"].split(".")[0] for cell, _ in feeds)
        if placed != listed:
            raise Failure(f"{net} pads in the layout are {' '.join(placed)}, {Path(arguments.settings).name} "
                          f"lists {' '.join(listed)}")

        # feed through exit bar and opening strip
        # The pad cell joins its opening strip to the ring internally, and its abstract shows no shape for that, so
        # the feed enters the ring node at the cell's centre without further resistance.
        connections = []
        for cell, node in feeds:
            pad = cell["name"].split(".")[0]
            strips = {layer: rect for layer, *rect in macros[cell["master"]]["pins"][pin] if rect[1] <= SLACK_UM}
            if not strips:
                raise Failure(f"{cell['master']} has no {pin} opening strip at its outer edge")
            box = cell["box"]
            bars = {}
            for layer, *bar in shapes[net]:
                if abuts(bar, box):
                    bars[layer] = bar
            if not bars:
                raise Failure(f"{pad} has no exit bar on {net}")
            # The fill step draws the bar on TopMetal1 and TopMetal2 into the layout only, from the blockage list.
            bar = next(iter(bars.values()))
            if any(max(abs(a - b) for a, b in zip(bar, listed)) < SLACK_UM for listed in top_bars):
                bars.update({"TopMetal1": bar, "TopMetal2": bar})
            paths = {}
            for layer in sorted(set(bars) & set(strips)):
                bar, strip = bars[layer], strips[layer]
                across = min(bar[2] - bar[0], bar[3] - bar[1])
                along = max(bar[2] - bar[0], bar[3] - bar[1])
                width = min(along, strip[2] - strip[0])
                paths[layer] = (sheet[layer] * (across + strip[3] - strip[1]) / width, width)
            if not paths:
                raise Failure(f"{pad}: exit bar and opening strip share no layer")
            conductance = sum(1 / value[0] for value in paths.values())
            connections.append((pad, node, paths))
            if pad not in arguments.without:
                branches.append((node, None, conductance))
        if not any(pad not in arguments.without for pad, _, _ in connections):
            raise Failure(f"no {net} pad left in the feed")

        drops = solve(nodes, branches, [sinks[index] for index in range(nodes)])

        # drop
        limit = arguments.drop * arguments.supply
        deepest = max(range(nodes), key=lambda index: drops[index])
        where = next(name for a, b, _, name in elements if b == deepest or a == deepest)
        verdicts.append(drops[deepest] <= limit)
        worst[net + " drop"] = (drops[deepest], limit)
        print(f"{net} drop: worst {1e3 * drops[deepest]:.3g} mV at {where} against {1e3 * limit:.3g} mV "
              f"({100 * drops[deepest] / limit:.1f}%)" + mark(verdicts[-1]))

        # ring segments by layer
        by_layer = defaultdict(list)
        for a, b, layers, name in elements:
            conductance = sum(value[0] for value in layers.values())
            current = abs(drops[a] - drops[b]) * conductance
            for layer, (share, per_ampere) in layers.items():
                by_layer[layer].append((1e3 * current * share / conductance * per_ampere, name))
        for layer in sorted(by_layer, key=list(sheet).index):
            if layer not in limits:
                raise Failure(f"{layer} has no current limit")
            density, name = max(by_layer[layer])
            verdicts.append(density <= limits[layer])
            text = f"{net} {layer} {density:.3g} mA/um in {name}"
            worst.setdefault("ring", []).append((density / limits[layer], text))
            print(f"{net} ring {layer}: worst {density:.3g} mA/um in {name} against {limits[layer]:.3g} "
                  f"({100 * density / limits[layer]:.1f}%)" + mark(verdicts[-1]))

        # pad connections
        # No via joins the layers of the bar, so their share rests on vias inside the bond pad and the pad cell,
        # which the abstracts do not show. Every layer is judged at the whole pad current instead.
        for pad, node, paths in connections:
            if pad in arguments.without:
                print(f"{net} pad {pad}: left out of the feed")
                continue
            current = drops[node] * sum(1 / value[0] for value in paths.values())
            ratio, layer = max((1e3 * current / width / limits[layer], layer) for layer, (_, width) in paths.items())
            text = f"{layer} {1e3 * current / paths[layer][1]:.3g} mA/um against {limits[layer]:.3g}"
            verdicts.append(ratio <= 1)
            worst.setdefault("connection", []).append((ratio, f"{pad} {1e3 * current:.3g} mA, {text}"))
            print(f"{net} pad {pad}: {1e3 * current:.3g} mA, worst {text} ({100 * ratio:.1f}%) on {' '.join(paths)}"
                  + mark(verdicts[-1]))

    print("vias: none on IOVDD or IOVSS in the database, the exit bar is stacked metal and its layers join only inside "
          "the bond pad and the pad cell")
    print("note: the ring inside each pad, filler and corner cell is taken from the iovdd and iovss pin shapes of the "
          "cells' LEF abstract, with the layers of a cell joined at its edges and centre")
    print("note: the pad cell's own connection from its opening strip to the ring is not modelled and taken as "
          "ideal, and the exit bar and strip are judged at the whole pad current on every layer")
    ring_ratio, ring_text = max(worst["ring"])
    pad_ratio, pad_text = max(worst["connection"])
    over = verdicts.count(False)
    verdict = "PASS" if not over else "FAIL"
    print(f"IO SUPPLY {verdict}: drop IOVDD {1e3 * worst['IOVDD drop'][0]:.3g} mV, "
          f"IOVSS {1e3 * worst['IOVSS drop'][0]:.3g} mV against {1e3 * worst['IOVDD drop'][1]:.3g} mV, "
          f"ring {ring_text} ({100 * ring_ratio:.1f}%), "
          f"pad {pad_text} ({100 * pad_ratio:.1f}%), {over} over")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
