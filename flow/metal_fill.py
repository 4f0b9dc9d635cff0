"""Metal fill of the merged GDS: python3 flow/metal_fill.py IN.gds OUT.gds

The fill is floating metal on each layer's filler datatype, drawn in the top
cell alone, so the database and the GDS still hold the same cells, wires and
vias. Nothing is drawn on TopMetal2, which the chip owns, or inside the
keep-out.
"""

import argparse
import multiprocessing
import sys

import klayout.db as db

FILLER_DATATYPE = 22
KEEPOUT = (0.0, 0.0, 200.0, 200.0)
BANDS = 16

# layer: (GDS layer, space to drawn metal, smallest width, largest square, space between pieces, margin to the die edge)
# The rules ask for at least 0.42 um to drawn metal and between pieces, a
# width of at least 1 um and no piece over 5 um (10, 5 and 3 um on
# TopMetal1); the spaces here carry a small margin. Metal4 and Metal5 are
# sparse, so their squares are smaller and further apart to stay well under
# the largest density of 60%.
LAYERS = {
    "Metal1": (8, 0.5, 1.0, 4.4, 0.6, 1.0),
    "Metal2": (10, 0.5, 1.0, 4.4, 0.6, 1.0),
    "Metal3": (30, 0.5, 1.0, 4.4, 0.6, 1.0),
    "Metal4": (50, 0.5, 1.0, 4.0, 1.0, 1.0),
    "Metal5": (67, 0.5, 1.0, 4.0, 1.0, 1.0),
    "TopMetal1": (126, 3.2, 5.0, 9.6, 3.2, 3.0),
}

LAYOUT = None


def load(source):
    global LAYOUT
    LAYOUT = db.Layout()
    LAYOUT.read(source)


def fill_band(arguments):
    name, band = arguments
    number, metal_space, width, square, space, edge = LAYERS[name]
    layout = LAYOUT
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.dbbox()

    # Each band owns the fill inside it, half a space from its edges, so
    # that pieces of neighbouring bands keep their spacing. Band edges lie
    # on the squares' grid.
    pitch = square + space
    squares = int((die.top - 2 * edge) // pitch)
    bottom = die.bottom + edge + pitch * (squares * band // BANDS)
    top_edge = die.bottom + edge + pitch * (squares * (band + 1) // BANDS)
    if band == BANDS - 1:
        top_edge = die.top - edge
    owned = db.DBox(die.left, bottom, die.right, top_edge)

    query = owned.enlarged(0, metal_space + 1.0)
    drawn = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != FILLER_DATATYPE:
            drawn.insert(top.begin_shapes_rec_overlapping(index, query))
    drawn.merge()

    # free area: away from drawn metal, the keep-out and the die edge
    inside = die.enlarged(-edge, -edge) & owned
    free = db.Region(db.Box(inside.to_itype(dbu)))
    free -= drawn.sized(round(metal_space / dbu))
    keepout = db.DBox(KEEPOUT[0], KEEPOUT[1], KEEPOUT[2] + edge, KEEPOUT[3] + edge)
    free -= db.Region(db.Box(keepout.to_itype(dbu)))

    # Cut into squares on a fixed grid, and keep in each square the largest
    # rectangle of the free area that is at least the smallest width both
    # ways. Rectangles alone leave no narrow neck or notch, which the width
    # and space rules measure across corners.
    half = round(width / dbu / 2)
    free = free.sized(-half).sized(half)
    cells = db.Region()
    y = die.bottom + edge + pitch * (squares * band // BANDS)
    while y + square <= top_edge + 1e-6:
        x = die.left + edge
        while x + square <= die.right - edge + 1e-6:
            cells.insert(db.DBox(x, y, x + square, y + square).to_itype(dbu))
            x += pitch
        y += pitch
    smallest = round(width / dbu)
    step = round(pitch / dbu)
    origin_x = round((die.left + edge) / dbu)
    origin_y = round((die.bottom + edge) / dbu)
    best = {}
    for piece in (free & cells).each():
        for part in piece.decompose_convex():
            box = part.bbox()
            if box.width() < smallest or box.height() < smallest or part.num_points() != 4:
                continue
            key = ((box.left - origin_x) // step, (box.bottom - origin_y) // step)
            area = box.width() * box.height()
            if key not in best or area > best[key][0] or (area == best[key][0] and str(box) < str(best[key][1])):
                best[key] = (area, box)
    fill = db.Region()
    for _, box in best.values():
        fill.insert(box)

    drawn_area = (drawn & db.Region(db.Box(owned.to_itype(dbu)))).area() * dbu * dbu
    pieces = [str(polygon) for polygon in fill.each()]
    return name, pieces, drawn_area, fill.area() * dbu * dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--processes", type=int, default=4)
    options = parser.parse_args()

    tasks = [(name, band) for name in LAYERS for band in range(BANDS)]
    with multiprocessing.Pool(options.processes, initializer=load, initargs=(options.source,)) as pool:
        results = pool.map(fill_band, tasks, chunksize=1)

    layout = db.Layout()
    layout.read(options.source)
    top = layout.top_cell()
    die = top.dbbox()
    area = die.width() * die.height()
    for name, (number, *_) in LAYERS.items():
        pieces = sorted(piece for layer, band_pieces, _, _ in results if layer == name for piece in band_pieces)
        if not pieces:
            sys.exit(f"metal fill: no fill fits on {name}")
        drawn = sum(value for layer, _, value, _ in results if layer == name)
        fill = sum(value for layer, _, _, value in results if layer == name)
        shapes = top.shapes(layout.layer(number, FILLER_DATATYPE))
        for piece in pieces:
            shapes.insert(db.Polygon.from_s(piece))
        print(f"metal fill: {name:<10} {len(pieces):>8} pieces, density {100 * drawn / area:5.1f}% "
              f"-> {100 * (drawn + fill) / area:5.1f}%")
    # no dates in the library header, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(options.target, save)


if __name__ == "__main__":
    main()
