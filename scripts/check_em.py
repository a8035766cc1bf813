#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TECH_LEF = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef"
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 20.0

NODE_SLACK_UM = 0.01
VIA_REACH_UM = 2.0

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


def write(*fields):
    out.write("\t".join(fields) + "\n")


for name in sys.argv[3:]:
    net = block.findNet(name)
    if net is None:
        out.write("missing\t%s\n" % name)
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                write("wire", name, box.getTechLayer().getName(), um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()), "grid")
                continue
            via = box.getTechVia() or box.getBlockVia()
            cut = via.getBottomLayer().getUpperLayer().getName()
            x, y = box.getViaXY()
            cuts = 0
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                if layer.getType() == "CUT":
                    cuts += layer.getName() == cut
                    continue
                write("wire", name, layer.getName(), um(x + shape.xMin()), um(y + shape.yMin()), um(x + shape.xMax()), um(y + shape.yMax()), "via")
            write("via", name, cut, um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()), str(cuts), via.getName())
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                write("wire", name, box.getTechLayer().getName(), um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()), "port " + port.getName())
    for term in net.getITerms():
        for layer, rect in term.getGeometries():
            write("wire", name, layer.getName(), um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax()), "pin " + term.getInst().getName())
out.write("end\n")
out.close()
"""


class Failure(Exception):
    pass


def read_limits(path, share):
    if not path.is_file():
        raise Failure(f"technology LEF {path} not found")
    layers, limits, layer = [], {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = {"name": words[1], "type": None}
        elif words[:1] == ["TYPE"] and layer is not None and layer["type"] is None:
            layer["type"] = words[1].rstrip(";")
            layers.append(layer)
        elif words[:1] == ["END"] and layer is not None and words[1:] == [layer["name"]]:
            layer = None
        elif "DCCURRENTDENSITY" in words:
            match = re.fullmatch(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;\s*", line.split("#", 1)[0])
            if layer is None or match is None:
                raise Failure(f"{path.name}:{number}: DCCURRENTDENSITY not read: {line.strip()}")
            limits[layer["name"]] = share * float(match.group(1))
    routing = [layer["name"] for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    return routing, {layer["name"]: layer["type"] for layer in layers}, limits


def dump_geometry(odb_path, nets, folder):
    script, table = Path(folder) / "dump.py", Path(folder) / "shapes.tsv"
    script.write_text(DUMP)
    command = ["openroad", "-python", "-no_splash", str(script), str(odb_path), str(table), *nets]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"geometry dump did not run: {error}")
    lines = table.read_text().splitlines() if table.is_file() else []
    if not lines or lines[-1] != "end":
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        raise Failure(f"geometry dump of {odb_path} did not finish:\n{tail}")
    return [line.split("\t") for line in lines[:-1]]


class Shapes:
    def __init__(self):
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        self.wire_bins = defaultdict(list)
        self.via_bins = defaultdict(list)

    @staticmethod
    def cells(box):
        for x in range(math.floor(box[0] / BIN_UM), math.floor(box[2] / BIN_UM) + 1):
            for y in range(math.floor(box[1] / BIN_UM), math.floor(box[3] / BIN_UM) + 1):
                yield x, y

    def add_wire(self, layer, box, origin):
        self.wires[layer].append((box, origin))
        index = len(self.wires[layer]) - 1
        for cell in self.cells(box):
            self.wire_bins[layer, cell].append(index)

    def add_via(self, cut, box, cuts, name):
        self.vias[cut].append({"box": box, "cuts": cuts, "name": name, "amperes": 0.0, "rows": 0})
        index = len(self.vias[cut]) - 1
        for cell in self.cells(box):
            self.via_bins[cut, cell].append(index)

    def wires_near(self, layer, box):
        found = set()
        for cell in self.cells(box):
            found.update(self.wire_bins.get((layer, cell), ()))
        return [self.wires[layer][index] for index in found]

    def vias_near(self, cut, box):
        found = set()
        for cell in self.cells(box):
            found.update(self.via_bins.get((cut, cell), ()))
        return [self.vias[cut][index] for index in found]


def inside(point, box, slack=NODE_SLACK_UM):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def distance(point, box):
    return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))


def merged_extent(intervals, at):
    """Length of the run of touching intervals that holds the coordinate."""
    low = high = None
    for left, right in sorted(intervals):
        if high is not None and left <= high + NODE_SLACK_UM:
            high = max(high, right)
            continue
        if low is not None and low - NODE_SLACK_UM <= at <= high + NODE_SLACK_UM:
            break
        low, high = left, right
    if low is None or not low - NODE_SLACK_UM <= at <= high + NODE_SLACK_UM:
        return None
    return high - low


def leg_width(near, start, end):
    """Narrowest cross-section of the metal along a straight leg, abutting shapes taken together."""
    if start == end:
        return math.inf if any(inside(start, shape) for shape in near) else None
    axis = 0 if start[1] == end[1] else 1
    across = 1 - axis
    low, high = sorted((start[axis], end[axis]))
    covering = [shape for shape in near if shape[axis] - NODE_SLACK_UM <= high and shape[axis + 2] + NODE_SLACK_UM >= low]
    edges = sorted({low, high, *(min(max(value, low), high) for shape in covering for value in (shape[axis], shape[axis + 2]))})
    narrowest = math.inf
    for left, right in zip(edges, edges[1:]):
        if right - left < 1e-6:
            continue
        spans = [(shape[across], shape[across + 2]) for shape in covering
                 if shape[axis] - NODE_SLACK_UM <= left and shape[axis + 2] + NODE_SLACK_UM >= right]
        width = merged_extent(spans, start[across])
        if width is None:
            return None
        narrowest = min(narrowest, width)
    return narrowest


def owner(shapes, layer, start, end):
    """What the segment lies on: an instance pin or port first, else the grid."""
    box = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    found = {origin for shape, origin in shapes.wires_near(layer, box) if inside(start, shape) or inside(end, shape)}
    return min(found, key=lambda origin: (not origin.startswith(("pin", "port")), origin), default="")


def wire_width(shapes, layer, start, end):
    box = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    near = [shape for shape, _ in shapes.wires_near(layer, box)]
    if start == end:
        return max((min(shape[2] - shape[0], shape[3] - shape[1]) for shape in near if inside(start, shape)), default=None)
    if start[0] == end[0] or start[1] == end[1]:
        width = leg_width(near, start, end)
        return None if width in (None, math.inf) else width

    # The solver also joins nodes of overlapping shapes obliquely. Such a step is taken as the better of its
    # two L-shaped paths, each as narrow as its narrower leg.
    best = None
    for corner in ((end[0], start[1]), (start[0], end[1])):
        legs = [leg_width(near, start, corner), leg_width(near, corner, end)]
        if None not in legs:
            best = max(best or 0, min(legs))
    return best


# The solver places its nodes on the shapes and splits a wide via array over several pairs of nodes, so a via
# row is matched to the array whose outline holds its nodes, and the rows of one array are added up.
def match_via(shapes, cut, lower, upper):
    box = (min(lower[0], upper[0]) - VIA_REACH_UM, min(lower[1], upper[1]) - VIA_REACH_UM,
           max(lower[0], upper[0]) + VIA_REACH_UM, max(lower[1], upper[1]) + VIA_REACH_UM)
    candidates = shapes.vias_near(cut, box)
    for test in (lambda via: inside(lower, via["box"]) and inside(upper, via["box"]),
                 lambda via: inside(lower, via["box"]) or inside(upper, via["box"])):
        chosen = [via for via in candidates if test(via)]
        if chosen:
            return min(chosen, key=lambda via: distance(lower, via["box"]) + distance(upper, via["box"]))
    near = [via for via in candidates if min(distance(lower, via["box"]), distance(upper, via["box"])) <= VIA_REACH_UM]
    return min(near, key=lambda via: distance(lower, via["box"]) + distance(upper, via["box"])) if near else None


def read_currents(path, order, kinds, limits, shapes, net, scale, problems):
    if not path.is_file():
        raise Failure(f"{path} not found")
    items, rows = [], 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != COLUMNS:
            raise Failure(f"{path.name}: columns are {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, 2):
            where = f"{path.name}:{number}"
            try:
                first, second = row[0], row[3]
                start, end = (float(row[1]), float(row[2])), (float(row[4]), float(row[5]))
                amperes = abs(float(row[6]))
            except (IndexError, ValueError):
                problems.append(f"{where}: not read: {','.join(row)}")
                continue
            if len(row) != len(COLUMNS) or not all(map(math.isfinite, (*start, *end, amperes))):
                problems.append(f"{where}: not read: {','.join(row)}")
                continue
            rows += 1
            if first not in order or second not in order or kinds.get(first) != "ROUTING" or kinds.get(second) != "ROUTING":
                problems.append(f"{where}: unknown layer in {first} to {second}")
                continue
            if first == second:
                if first not in limits:
                    problems.append(f"{where}: {first} has no current limit")
                    continue
                width = wire_width(shapes, first, start, end)
                if not width:
                    problems.append(f"{where}: {first} segment {start} to {end} lies on no shape of {net}")
                    continue
                text = f"{net} {first} {start[0]:g},{start[1]:g} to {end[0]:g},{end[1]:g} width {width:g} um"
                items.append((first, 1e3 * scale * amperes / width, text, (shapes, first, start, end)))
                continue
            low, high = sorted((first, second), key=order.index)
            between = order[order.index(low) + 1:order.index(high)]
            if len(between) != 1 or kinds.get(between[0]) != "CUT":
                problems.append(f"{where}: {first} to {second} is not one cut layer")
                continue
            cut = between[0]
            if cut not in limits:
                problems.append(f"{where}: {cut} has no current limit")
                continue
            lower, upper = (start, end) if first == low else (end, start)
            via = match_via(shapes, cut, lower, upper)
            if via is None:
                problems.append(f"{where}: {cut} between {lower} and {upper} matches no via of {net}")
                continue
            via["amperes"] += amperes
            via["rows"] += 1
    for cut, vias in shapes.vias.items():
        for via in vias:
            if via["rows"]:
                centre = ((via["box"][0] + via["box"][2]) / 2, (via["box"][1] + via["box"][3]) / 2)
                if via["cuts"] < 1:
                    problems.append(f"{net} {cut} at {centre[0]:g},{centre[1]:g}: via {via['name']} has no cuts")
                    continue
                items.append((cut, 1e3 * scale * via["amperes"] / via["cuts"],
                              f"{net} {cut} at {centre[0]:g},{centre[1]:g} {via['cuts']} cuts ({via['name']})", None))
    if rows == 0:
        problems.append(f"{path.name}: no current rows")
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--currents", required=True, help="folder with NET.current.csv")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", default=str(TECH_LEF))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.6)
    parser.add_argument("--worst", type=int, default=3)
    arguments = parser.parse_args()

    problems, items, order, kinds = [], [], [], {}
    try:
        order, kinds, limits = read_limits(Path(arguments.lef), arguments.share)
        if not Path(arguments.odb).is_file():
            raise Failure(f"database {arguments.odb} not found")
        for net in arguments.nets:
            if not (Path(arguments.currents) / f"{net}.current.csv").is_file():
                raise Failure(f"{Path(arguments.currents) / f'{net}.current.csv'} not found")

        with tempfile.TemporaryDirectory() as folder:
            table = dump_geometry(arguments.odb, arguments.nets, folder)
        for net in arguments.nets:
            shapes = Shapes()
            for fields in table:
                if fields[0] == "missing" and fields[1] == net:
                    raise Failure(f"{net} is not a net of {arguments.odb}")
                if fields[1] != net:
                    continue
                if fields[0] == "wire":
                    shapes.add_wire(fields[2], tuple(map(float, fields[3:7])), fields[7])
                elif fields[0] == "via":
                    shapes.add_via(fields[2], tuple(map(float, fields[3:7])), int(fields[7]), fields[8])
            items += read_currents(Path(arguments.currents) / f"{net}.current.csv", order, kinds, limits, shapes,
                                   net, arguments.scale, problems)
    except Failure as error:
        problems.append(str(error))

    # worst items of each layer
    by_layer = defaultdict(list)
    for layer, density, text, place in items:
        by_layer[layer].append((density, text, place))
    over = 0
    for layer in sorted(by_layer, key=lambda name: order.index(name)):
        unit = "mA/cut" if kinds[layer] == "CUT" else "mA/um"
        ranked = sorted(by_layer[layer], key=lambda entry: entry[0], reverse=True)
        failing = [entry for entry in ranked if entry[0] > limits[layer]]
        over += len(failing)
        print(f"{layer}: {len(ranked)} items, worst {ranked[0][0]:.4g} {unit} against {limits[layer]:.4g} "
              f"({100 * ranked[0][0] / limits[layer]:.1f}%), {len(failing)} over")
        for density, text, place in ranked[:max(arguments.worst, min(len(failing), 20))]:
            print(f"  {density:.4g} {unit} {text}" + (f" on {owner(*place)}" if place else ""))
    for problem in problems[:20]:
        print(f"error: {problem}")
    if len(problems) > 20:
        print(f"error: {len(problems) - 20} more")

    verdict = "FAIL" if over or problems or not items else "PASS"
    print(f"EM {verdict}: {len(items)} items of {' '.join(arguments.nets)} at {arguments.scale:g} times the workload's power, "
          f"{over} over {100 * arguments.share:g}% of the DC limit, {len(problems)} not judged")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
