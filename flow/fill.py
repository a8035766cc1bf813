import argparse
import json
import math
import multiprocessing
import os
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--seal", required=True)
parser.add_argument("--blockages", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--tile", type=float, default=200.0)
parser.add_argument("--threads", type=int, default=6)
arguments = parser.parse_args()

# name, layer, the layers whose shapes are kept clear with their spaces, and the pattern as
# (layer, x, y, width, height) within a unit of the given pitch
# The SRAMs carry no metal fill and their own layers are sparse in places, so the channels between
# them are filled close to the wires (0.42 um, MFil.c) to hold 25% in every 800 um window.
METAL_SPACE = 0.42
RULES = {
    "Metal1": ([(8, 0), (8, 2)], METAL_SPACE, (5.0, 5.0), [(8, 0.0, 0.0, 3.5, 3.5)]),
    "Metal2": ([(10, 0), (10, 2)], METAL_SPACE, (5.0, 5.0), [(10, 0.0, 0.0, 3.5, 3.5)]),
    "Metal3": ([(30, 0), (30, 2)], METAL_SPACE, (5.0, 5.0), [(30, 0.0, 0.0, 3.5, 3.5)]),
    "Metal4": ([(50, 0), (50, 2)], METAL_SPACE, (5.0, 5.0), [(50, 0.0, 0.0, 3.5, 3.5)]),
    "Metal5": ([(67, 0), (67, 2)], METAL_SPACE, (5.0, 5.0), [(67, 0.0, 0.0, 3.5, 3.5)]),
}
SMALL_METAL = (1.0, 1.8)

# Activ and GatPoly fill go where no cell stands: two 3.4 um Activ squares and one 5 x 1.4 um GatPoly
# bar a 10 x 7 um unit, which keeps 1.1 um between the two layers (AFil.c, GFil.d).
FRONT_CLEAR = [((1, 0), 1.1), ((5, 0), 1.1), ((6, 0), 1.1), ((31, 0), 1.1), ((14, 0), 1.1), ((7, 21), 1.1),
               ((28, 0), 1.1), ((26, 0), 1.1)]
FRONT_PATTERN = [(1, 0.0, 0.0, 3.4, 3.4), (1, 5.0, 0.0, 3.4, 3.4), (5, 0.0, 4.5, 5.0, 1.4)]
FRONT_PITCH = (10.0, 7.0)


def micron(value, dbu):
    return int(round(value / dbu))


def load():
    layout = db.Layout()
    layout.read(arguments.input)
    return layout, layout.top_cell()


def allowed_region(layout, top, lower):
    dbu = layout.dbu
    seal = db.Layout()
    seal.read(arguments.seal)
    inside = db.Region(seal.top_cell().begin_shapes_rec(seal.layer(39, 0))).holes()
    with open(arguments.blockages) as stream:
        blockages = json.load(stream)
    region = inside.sized(micron(-2.0, dbu)) - db.Region(db.Box(*[micron(v, dbu) for v in blockages["keepout"]]))
    if lower:
        for box in blockages["macros"]:
            region -= db.Region(db.Box(*[micron(v, dbu) for v in box]))
    return region


def units(box, pitch, pattern, dbu):
    shapes = {}
    x_pitch = micron(pitch[0], dbu)
    y_pitch = micron(pitch[1], dbu)
    for x in range(math.ceil(box.left / x_pitch) * x_pitch, box.right, x_pitch):
        for y in range(math.ceil(box.bottom / y_pitch) * y_pitch, box.top, y_pitch):
            for layer, dx, dy, width, height in pattern:
                left = x + micron(dx, dbu)
                bottom = y + micron(dy, dbu)
                shapes.setdefault(layer, db.Region()).insert(
                    db.Box(left, bottom, left + micron(width, dbu), bottom + micron(height, dbu)))
    return shapes


def tiles(layout, top):
    die = top.bbox()
    size = micron(arguments.tile, layout.dbu)
    for column, left in enumerate(range(die.left, die.right, size)):
        for row, bottom in enumerate(range(die.bottom, die.top, size)):
            yield (column, row), db.Box(left, bottom, min(left + size, die.right), min(bottom + size, die.top))


def fill_metal(name):
    layout, top = load()
    dbu = layout.dbu
    clear, space, pitch, pattern = RULES[name]
    layer = pattern[0][0]
    region = allowed_region(layout, top, layer != 67)
    indexes = [layout.layer(*key) for key in clear + [(26, 0), (160, 0)]]
    placed = {}
    for (column, row), box in tiles(layout, top):
        search = box.enlarged(micron(10.0, dbu), micron(10.0, dbu))
        drawn = db.Region()
        for index in indexes:
            drawn += db.Region(top.begin_shapes_rec_touching(index, search))
        for neighbour in [(column - 1, row - 1), (column - 1, row), (column - 1, row + 1), (column, row - 1)]:
            if neighbour in placed:
                drawn += placed[neighbour] & db.Region(search)
        free = (region & db.Region(search)) - drawn.sized(micron(space, dbu))
        if free.is_empty():
            continue
        large = units(box, pitch, pattern, dbu)[layer].inside(free)
        room = free - large.sized(micron(pitch[0] - pattern[0][3], dbu))
        small = units(box, (SMALL_METAL[1], SMALL_METAL[1]), [(layer, 0, 0, SMALL_METAL[0], SMALL_METAL[0])],
                      dbu)[layer].inside(room)
        placed[(column, row)] = large + small
    result = db.Region()
    for region in placed.values():
        result += region
    return {(layer, 22): result}


def fill_front():
    layout, top = load()
    dbu = layout.dbu
    outlines = db.Region()
    for instance in top.each_inst():
        if not layout.cell(instance.cell_index).name.startswith("VIA_"):
            outlines.insert(instance.bbox())
    region = allowed_region(layout, top, False) - outlines.sized(micron(1.0, dbu))
    placed = {1: db.Region(), 5: db.Region()}
    for _, box in tiles(layout, top):
        search = box.enlarged(micron(10.0, dbu), micron(10.0, dbu))
        free = region & db.Region(search)
        if free.is_empty():
            continue
        for key, space in FRONT_CLEAR:
            free -= db.Region(top.begin_shapes_rec_touching(layout.layer(*key), search)).sized(micron(space, dbu))
        # Each unit is kept whole, so both layers keep their spaces to each other.
        shapes = units(box, FRONT_PITCH, FRONT_PATTERN, dbu)
        frame = units(box, FRONT_PITCH, [(0, 0.0, 0.0, FRONT_PITCH[0] - 1.1, FRONT_PITCH[1] - 1.1)], dbu)[0]
        whole = frame.inside(free)
        for layer in placed:
            placed[layer] += shapes[layer].interacting(whole)
    return {(1, 22): placed[1], (5, 22): placed[5]}


def work(name):
    result = fill_front() if name == "front" else fill_metal(name)
    layout, top = load()
    output = db.Layout()
    output.dbu = layout.dbu
    cell = output.create_cell(top.name)
    for (layer, datatype), region in result.items():
        cell.shapes(output.layer(layer, datatype)).insert(region)
    handle, path = tempfile.mkstemp(suffix=".gds", dir=os.path.dirname(os.path.abspath(arguments.output)))
    os.close(handle)
    output.write(path)
    return name, path, {key: region.count() for key, region in result.items()}


def density(layout, top, layer):
    region = db.Region()
    for datatype in (0, 22):
        region += db.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))
    return 100.0 * region.merged().area() / top.bbox().area()


if __name__ == "__main__":
    names = ["front"] + list(RULES)
    with multiprocessing.Pool(min(arguments.threads, len(names))) as pool:
        results = pool.map(work, names)

    layout, top = load()
    seal = db.Layout()
    seal.read(arguments.seal)
    for index in seal.layer_indexes():
        info = seal.get_info(index)
        shapes = db.Region(seal.top_cell().begin_shapes_rec(index))
        if not shapes.is_empty():
            top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)
    for name, path, counts in results:
        part = db.Layout()
        part.read(path)
        for index in part.layer_indexes():
            info = part.get_info(index)
            top.shapes(layout.layer(info.layer, info.datatype)).insert(part.top_cell().shapes(index))
        os.remove(path)
        print(f"{name}: " + ", ".join(f"{layer}/{datatype} {count} shapes" for (layer, datatype), count in counts.items()))
    for name, layer in [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
                        ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]:
        print(f"{name} density {density(layout, top, layer):.1f}%")
    layout.write(arguments.output)
