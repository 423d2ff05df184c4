import argparse
import fnmatch
import multiprocessing
import sys
import time
from array import array

import klayout.db as db

# LAYERS
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN, PIN, FILL, NOFILL, SLIT = 0, 2, 22, 23, 24
SEAL_RING = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# Hard macros and the pad ring: their own metal counts for density, but nothing is added inside
MACROS = ("RM_IHPSG13_*", "sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler[0-9]*", "bondpad_*")

# FILL RULES (um)
GRID = 0.005
FILL_SPACE = 0.6           # MFil.b
METAL_SPACE = 0.5          # MFil.c is 0.42
TRANS_SPACE = 1.0          # MFil.d
MACRO_SPACE = 0.5
SEAL_SPACE = 1.0
WINDOW = 800.0             # MFil.h and MFil.k, on half-window steps
WINDOW_MIN = 0.25          # MFil.h
WINDOW_MAX = 0.75          # MFil.k
GLOBAL_MIN = 0.35          # Mn.j
GLOBAL_MAX = 0.60          # Mn.k

# Square tile edges by layer, largest first, each at least MFil.a1 and at most MFil.a2.
# Metal2 carries little routing outside the logic and ends near its global minimum with
# small tiles alone; Metal3 to Metal5 would pass the global maximum with large ones.
TILES = {"Metal1": [2.0], "Metal2": [4.0, 2.0], "Metal3": [2.0], "Metal4": [2.0], "Metal5": [2.0]}

layout = None
top = None
blocked_by_macros = None
inside_seal_ring = None


def um(value):
    return int(round(value / layout.dbu))


def shapes(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)


def load(path):
    global layout, top, blocked_by_macros, inside_seal_ring
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    outlines = db.Region()
    for instance in top.each_inst():
        if any(fnmatch.fnmatchcase(instance.cell.name, pattern) for pattern in MACROS):
            outlines.insert(instance.bbox())
    blocked_by_macros = outlines.sized(um(MACRO_SPACE))

    # The seal ring is a closed frame, and fill goes only into its hole
    seal = db.Region(top.begin_shapes_rec(layout.layer(*SEAL_RING))).merged()
    holes = db.Region()
    for polygon in seal.each():
        for hole in range(polygon.holes()):
            holes.insert(db.Polygon(list(polygon.each_point_hole(hole))))
    inside_seal_ring = holes.sized(-um(SEAL_SPACE))
    return outlines.count()


def fill_tile(job):
    """Fill one layer in one work tile.

    Returns the corner and edge of each fill square, and the drawn and fill area of each
    piece of the work tile between density window edges.
    """
    name, box, cuts_x, cuts_y = job
    layer = METALS[name]
    reach = box.enlarged(db.Vector(um(2 * TRANS_SPACE), um(2 * TRANS_SPACE)))

    # KEEP-OUT
    drawn = shapes(layer, DRAWN, reach)
    blocked = (drawn + shapes(layer, PIN, reach)).sized(um(METAL_SPACE))
    blocked += shapes(*TRANS, reach).sized(um(TRANS_SPACE))
    blocked += shapes(layer, NOFILL, reach) + shapes(layer, SLIT, reach) + shapes(*NO_METAL_FILL, reach)
    blocked += blocked_by_macros & db.Region(reach)

    # Half the fill space is kept from each work tile edge, so neighbours need no check
    inner = box.enlarged(db.Vector(-um(FILL_SPACE / 2), -um(FILL_SPACE / 2)))
    area = (inside_seal_ring & db.Region(inner)) - blocked

    # FILL
    # A scratch layout with the manufacturing grid as its unit keeps every corner on grid
    scratch = db.Layout()
    scratch.dbu = GRID
    scratch_top = scratch.create_cell("TOP")
    fill_index = scratch.layer(layer, FILL)
    margin = int(round(FILL_SPACE / GRID))
    area.transform(db.ICplxTrans(layout.dbu / GRID))
    for edge in TILES[name]:
        side = int(round(edge / GRID))
        square = scratch.create_cell(f"FILL{side}")
        square.shapes(fill_index).insert(db.Box(0, 0, side, side))
        scratch_top.fill_region_multi(area, square.cell_index(), db.Box(0, 0, side, side),
                                      db.Vector(side + margin, 0), db.Vector(0, side + margin),
                                      db.Vector(margin, margin), None, db.Box())
        area -= db.Region(scratch_top.begin_shapes_rec(fill_index)).sized(margin)
    fill = db.Region(scratch_top.begin_shapes_rec(fill_index))

    # Passes with different origins can still meet corner to corner: the later square goes
    crowded = fill.space_check(margin, False, db.Metrics.Euclidian)
    if not crowded.is_empty():
        fill -= fill.interacting(crowded.second_edges())
    fill.transform(db.ICplxTrans(GRID / layout.dbu))

    squares = array("q")
    for polygon in fill.each():
        square_box = polygon.bbox()
        squares.extend((square_box.left, square_box.bottom, square_box.width()))

    # AREAS BY WINDOW PIECE
    pieces = []
    xs = [box.left] + [x for x in cuts_x if box.left < x < box.right] + [box.right]
    ys = [box.bottom] + [y for y in cuts_y if box.bottom < y < box.top] + [box.top]
    for left, right in zip(xs, xs[1:]):
        for bottom, upper in zip(ys, ys[1:]):
            piece = db.Box(left, bottom, right, upper)
            pieces.append((piece, (drawn & db.Region(piece)).area(), (fill & db.Region(piece)).area()))
    return name, squares, pieces


def window_origins(start, stop):
    """Window origins as the kit's density deck sets them: half-window steps, and one flush with the far edge."""
    size = um(WINDOW)
    origins = list(range(start, stop - size + 1, size // 2))
    if origins[-1] + size < stop:
        origins.append(stop - size)
    return origins


def main():
    parser = argparse.ArgumentParser(description="Metal1 to Metal5 fill in small squares.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=400.0, help="edge of a work tile in um")
    options = parser.parse_args()

    start = time.time()
    macros = load(options.input)
    if inside_seal_ring.is_empty():
        print(f"FILL {top.name}: no seal ring on {SEAL_RING[0]}/{SEAL_RING[1]}, nothing to fill inside")
        return 1
    die = top.bbox()
    print(f"FILL {top.name}: {macros} macro and pad outlines kept out")

    # FILL BY WORK TILE
    origins_x = window_origins(die.left, die.right)
    origins_y = window_origins(die.bottom, die.top)
    cuts_x = sorted(set(origins_x) | {x + um(WINDOW) for x in origins_x})
    cuts_y = sorted(set(origins_y) | {y + um(WINDOW) for y in origins_y})
    step = um(options.tile)
    jobs = [(name, db.Box(x, y, min(x + step, die.right), min(y + step, die.top)), cuts_x, cuts_y)
            for name in METALS
            for x in range(die.left, die.right, step)
            for y in range(die.bottom, die.top, step)]
    squares = {name: array("q") for name in METALS}
    pieces = {name: [] for name in METALS}
    with multiprocessing.Pool(options.threads, initializer=load, initargs=(options.input,)) as pool:
        for name, found, areas in pool.imap_unordered(fill_tile, jobs):
            squares[name].extend(found)
            pieces[name].extend(areas)

    # DENSITY AND OUTPUT
    failed = 0
    for name, layer in METALS.items():
        ratios = []
        for x in origins_x:
            for y in origins_y:
                window = db.Box(x, y, x + um(WINDOW), y + um(WINDOW))
                covered = sum(drawn + fill for piece, drawn, fill in pieces[name] if window.contains(piece.p1)
                              and window.contains(piece.p2))
                ratios.append(covered / window.area())
        overall = sum(drawn + fill for _, drawn, fill in pieces[name]) / die.area()
        passed = (WINDOW_MIN <= min(ratios) and max(ratios) <= WINDOW_MAX
                  and GLOBAL_MIN <= overall <= GLOBAL_MAX)
        failed += not passed
        print(f"FILL {name}: {len(squares[name]) // 3} squares, density {overall:.1%}, "
              f"windows {min(ratios):.1%} to {max(ratios):.1%}{'' if passed else ' FAIL'}")

        target = top.shapes(layout.layer(layer, FILL))
        found = squares[name]
        for index in range(0, len(found), 3):
            left, bottom, side = found[index:index + 3]
            target.insert(db.Box(left, bottom, left + side, bottom + side))

    layout.write(options.output)
    print(f"FILL {top.name}: written in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
