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
parser.add_argument("--layers", default="front,Metal1,Metal2,Metal3,Metal4,Metal5")
arguments = parser.parse_args()

# metal fill rules
METAL_SPACE = 0.42
TRANS_SPACE = 1.0
PAD_EXIT = 7.0
MIN_WIDTH = 1.0
MAX_SIZE = 5.0
GRID = 0.005
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

# Open ground takes 3.5 um squares on a 5 um grid (49%). The room left between the wires is cut into
# pieces of at most 5 um on a second grid with 0.42 um gaps, which lifts the routed core above 25% on
# Metal2 and Metal3. Pieces are only added up to 40% in a tile, because between the Metal1 rails of
# empty rows and over the SRAMs on Metal5 they would reach 70% and more (MFil.k, global 60%).
SQUARE = (3.5, 5.0)
PIECE_PITCH = MAX_SIZE + METAL_SPACE
PIECE_TARGET = 0.40
DITHER = [[0, 8, 2, 10], [12, 4, 14, 6], [3, 11, 1, 9], [15, 7, 13, 5]]

# Activ and GatPoly fill go where no cell stands, in rows on a 5.42 x 10 um grid: a 5 um Activ square and,
# 1.1 um above it, a 4.62 x 2.8 um GatPoly bar. The grid keeps the fill spaces (AFil.b, GFil.c) and 1.1 um
# between the two layers (AFil.c, GFil.d), so every shape that fits is placed on its own. Much of this
# ground is the narrow band outside the bond pads, where whole units of both layers leave Activ at its
# 35% floor.
FRONT_CLEAR = [((1, 0), 1.1), ((5, 0), 1.1), ((6, 0), 1.1), ((31, 0), 1.1), ((14, 0), 1.1), ((7, 21), 1.1),
               ((28, 0), 1.1), ((26, 0), 1.1)]
FRONT_PATTERN = [(1, 0.0, 0.0, 5.0, 5.0), (5, 0.0, 6.1, 4.62, 2.8)]
FRONT_PITCH = (5.42, 10.0)

DENSITY_WINDOW = 800.0
DENSITY_STEP = 400.0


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


def pad_exits(layout, top):
    # Fill stays out of every bond pad and the 7 um around it (Pad.fR), on all metals.
    index = layout.find_layer(41, 0)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)).sized(micron(PAD_EXIT + METAL_SPACE, layout.dbu))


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


def opened(region, dbu):
    # Opening by just under half the width keeps shapes of exactly 1 um.
    half = micron(MIN_WIDTH / 2, dbu) - 1
    return region.sized(-half).sized(half)


def fill_metal(name):
    layout, top = load()
    dbu = layout.dbu
    layer = METALS[name]
    region = allowed_region(layout, top, layer != 67) - pad_exits(layout, top)
    keep_clear = [((layer, 0), METAL_SPACE), ((layer, 2), METAL_SPACE), ((26, 0), TRANS_SPACE),
                  ((160, 0), METAL_SPACE)]
    keep_clear = [(layout.find_layer(*key), space) for key, space in keep_clear]
    keep_clear = [(index, space) for index, space in keep_clear if index is not None]
    drawn_index = layout.layer(layer, 0)
    placed = db.Region()
    dropped = 0
    for _, box in tiles(layout, top):
        search = box.enlarged(micron(10.0, dbu), micron(10.0, dbu))
        free = region & db.Region(search)
        if free.is_empty():
            continue
        blocking = [(db.Region(top.begin_shapes_rec_touching(index, search)), space) for index, space in keep_clear]
        for shapes, space in blocking:
            free -= shapes.sized(micron(space, dbu))
        if free.is_empty():
            continue

        # squares on open ground
        squares = units(search, (SQUARE[1], SQUARE[1]), [(0, 0.0, 0.0, SQUARE[0], SQUARE[0])], dbu)[0].inside(free)

        # pieces between the wires
        cells = units(search, (PIECE_PITCH, PIECE_PITCH), [(0, 0.0, 0.0, MAX_SIZE, MAX_SIZE)], dbu)[0]
        room = opened(free - squares.sized(micron(METAL_SPACE, dbu)), dbu)
        pieces = opened(room & cells, dbu)

        # Fill that still breaks a rule is dropped: corner pinches left by the opening, and the slanted or
        # off-grid edges taken over from the chamfered corner cells.
        markers = pieces.width_check(micron(MIN_WIDTH, dbu)).polygons(1)
        markers += (pieces + squares).space_check(micron(METAL_SPACE, dbu)).polygons(1)
        markers += pieces.grid_check(micron(GRID, dbu), micron(GRID, dbu)).polygons(1)
        for shapes, space in blocking:
            markers += (pieces + squares).separation_check(shapes, micron(space, dbu)).polygons(1)
        squares -= squares.interacting(markers)
        bad = (pieces.interacting(markers) + pieces.non_rectilinear()).merged()
        pieces -= bad

        # Each shape belongs to the tile that holds its grid origin, so tiles never cut one.
        owned_squares = units(box, (SQUARE[1], SQUARE[1]), [(0, 0.0, 0.0, SQUARE[0], SQUARE[0])], dbu)[0]
        owned_cells = units(box, (PIECE_PITCH, PIECE_PITCH), [(0, 0.0, 0.0, MAX_SIZE, MAX_SIZE)], dbu)[0]
        squares = squares.inside(owned_squares)
        pieces = pieces.inside(owned_cells)
        dropped += bad.inside(owned_cells).count()

        # pieces up to the target, spread by an ordered dither over the grid
        drawn = db.Region(top.begin_shapes_rec_touching(drawn_index, box)) & db.Region(box)
        need = PIECE_TARGET * box.area() - (drawn + squares).merged().area()
        if need < pieces.area():
            pitch = micron(PIECE_PITCH, dbu)
            ranked = []
            for polygon in pieces.each():
                column = polygon.bbox().left // pitch
                row = polygon.bbox().bottom // pitch
                ranked.append((DITHER[column % 4][row % 4], column, row, polygon))
            chosen = db.Region()
            for _, _, _, polygon in sorted(ranked, key=lambda item: item[:3]):
                if need <= 0:
                    break
                chosen.insert(polygon)
                need -= polygon.area()
            pieces = chosen
        placed += squares + pieces
    return {(layer, 22): placed}, dropped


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
        shapes = units(box, FRONT_PITCH, FRONT_PATTERN, dbu)
        for layer in placed:
            placed[layer] += shapes[layer].inside(free)
    return {(1, 22): placed[1], (5, 22): placed[5]}, 0


def windows(die, dbu):
    # the density deck's 800 um windows on a 400 um step, plus those that end on the top and right edges
    size = micron(DENSITY_WINDOW, dbu)
    step = micron(DENSITY_STEP, dbu)
    starts = []
    for left, right in ((die.left, die.right), (die.bottom, die.top)):
        values = list(range(left, max(right - size, left) + 1, step))
        if values[-1] + size < right:
            values.append(right - size)
        starts.append(values)
    return [db.Box(x, y, min(x + size, die.right), min(y + size, die.top)) for x in starts[0] for y in starts[1]]


def density_windows(layout, top, layer, fill):
    dbu = layout.dbu
    result = []
    for window in windows(top.bbox(), dbu):
        material = fill & db.Region(window)
        for datatype in (0, 22):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                material += db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)
        result.append((material.merged().area() / window.area(), window.to_dtype(dbu)))
    return result


def work(name):
    if name == "front":
        result, dropped = fill_front()
    else:
        result, dropped = fill_metal(name)
    layout, top = load()
    report = []
    if name != "front":
        (layer, _), region = next(iter(result.items()))
        report = density_windows(layout, top, layer, region)
    output = db.Layout()
    output.dbu = layout.dbu
    cell = output.create_cell(top.name)
    for (layer, datatype), region in result.items():
        cell.shapes(output.layer(layer, datatype)).insert(region)
    handle, path = tempfile.mkstemp(suffix=".gds", dir=os.path.dirname(os.path.abspath(arguments.output)))
    os.close(handle)
    output.write(path)
    return name, path, {key: region.count() for key, region in result.items()}, dropped, report


def density(layout, top, layer):
    region = db.Region()
    for datatype in (0, 22):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    return 100.0 * region.merged().area() / top.bbox().area()


if __name__ == "__main__":
    names = arguments.layers.split(",")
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
    # top metal parts of the bond pad exits, which the database leaves out
    with open(arguments.blockages) as stream:
        bars = json.load(stream).get("exit_bars", [])
    for layer in (126, 134):
        for bar in bars:
            top.shapes(layout.layer(layer, 0)).insert(db.Box(*[micron(value, layout.dbu) for value in bar]))
    for name, path, counts, dropped, report in results:
        part = db.Layout()
        part.read(path)
        for index in part.layer_indexes():
            info = part.get_info(index)
            top.shapes(layout.layer(info.layer, info.datatype)).insert(part.top_cell().shapes(index))
        os.remove(path)
        print(f"{name}: " + ", ".join(f"{layer}/{datatype} {count} shapes" for (layer, datatype), count in counts.items())
              + (f", {dropped} pieces dropped" if name != "front" else ""))
        if report:
            low = min(report, key=lambda item: item[0])
            high = max(report, key=lambda item: item[0])
            print(f"{name} windows: lowest {100 * low[0]:.1f}% at {low[1]}, highest {100 * high[0]:.1f}% at {high[1]}")
    for name, layer in [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
                        ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]:
        print(f"{name} density {density(layout, top, layer):.1f}%")
    layout.write(arguments.output)
