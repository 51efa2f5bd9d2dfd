"""Metal1 pin shapes off the 5 nm drawing grid, inside and outside the kit's SRAM cells.

The kit's DRC deck flags Metal1 pin shapes off the grid. A level's own run takes the kit's SRAMs as
black boxes, but at the top they sit inside the partition's GDS and are checked. This script counts
the off-grid pin shapes of a GDS, flat, apart for those inside the named kit cells, and fails if any
lies outside them.
"""

import argparse
import sys

import klayout.db as db


def off_grid(polygon, grid):
    return any(point.x % grid or point.y % grid for point in polygon.each_point_hull())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-cells", nargs="*", default=[])
    parser.add_argument("--layer", default="8/2", help="layer/datatype of the Metal1 pin shapes")
    parser.add_argument("--grid-nm", type=int, default=5)
    parser.add_argument("--plant", nargs=2, type=float, metavar=("X", "Y"),
                        help="bad case: a pin shape off the grid at X, Y um in the top cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"MISSING cell {args.top} in {args.gds}")
        return 1
    layer_number, datatype = (int(part) for part in args.layer.split("/"))
    layer = layout.find_layer(layer_number, datatype)
    if layer is None:
        print(f"MISSING layer {args.layer} in {args.gds}")
        return 1
    grid = round(args.grid_nm * 1e-3 / layout.dbu)
    if args.plant:
        x, y = (round(value / layout.dbu) for value in args.plant)
        top.shapes(layer).insert(db.Box(x + 1, y + 1, x + 1 + 10 * grid, y + 1 + 10 * grid))
        print(f"note: bad case, an off-grid pin shape planted at {args.plant[0]}, {args.plant[1]} um")
    kit = {layout.cell(name).cell_index() for name in args.kit_cells if layout.cell(name) is not None}
    missing = [name for name in args.kit_cells if layout.cell(name) is None]

    counts = {"inside": 0, "outside": 0}
    shapes = 0
    places = []
    iterator = top.begin_shapes_rec(layer)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            shapes += 1
            polygon = shape.polygon.transformed(iterator.trans())
            if off_grid(polygon, grid):
                inside = any(element.inst().cell_index in kit for element in iterator.path())
                if not inside and iterator.cell_index() in kit:
                    inside = True
                counts["inside" if inside else "outside"] += 1
                if not inside and len(places) < 5:
                    box = polygon.bbox()
                    places.append(f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})")
        iterator.next()

    print(f"gds {args.gds}, cell {args.top}, layer {args.layer}, grid {args.grid_nm} nm")
    for name in missing:
        print(f"note: kit cell {name} is not in this GDS")
    print(f"{shapes} pin shapes, {counts['inside']} off the grid inside the kit cells, "
          f"{counts['outside']} outside them")
    if shapes == 0:
        print("FAIL offgrid: no pin shape was read")
        return 1
    if counts["outside"]:
        print(f"FAIL offgrid: {counts['outside']} shapes off the grid outside the kit cells, first at "
              + ", ".join(places))
        return 1
    print("PASS offgrid: every off-grid pin shape lies inside a kit cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
