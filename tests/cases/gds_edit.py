#!/usr/bin/env python3
# test-case generator: writes a copy of a GDS layout with chosen edits, for the fault cases of the layer comparison
import argparse
import sys

import klayout.db as db

LOGIC_CELL_PREFIX = "sky130_fd_sc_hd__"
PHYSICAL_CELLS = ("fill", "tap", "decap", "diode")
MET2 = (69, 20)
LI1 = (67, 20)
POLY = (66, 20)
ADDED_SIZE_UM = 1.0


def distance(box, center):
    return (box.center().x - center.x) ** 2 + (box.center().y - center.y) ** 2


def move_routing(layout, top, step):
    # a wire and a via in the middle of the die, away from the ports on the edges
    center = top.bbox().center()
    met2 = layout.find_layer(*MET2)
    if met2 is None:
        sys.exit("error: the layout has no met2")
    shapes = [shape for shape in top.shapes(met2).each() if shape.is_box() or shape.is_path() or shape.is_polygon()]
    if not shapes:
        sys.exit(f"error: no met2 shape in {top.name}")
    shape = min(shapes, key=lambda shape: distance(shape.bbox(), center))
    print(f"met2 shape {shape.dbbox()} moved by {step * layout.dbu:.3f} um in x")
    shape.transform(db.Trans(step, 0))

    via = layout.cell("VIA_M1M2_PR")
    if via is None:
        sys.exit("error: the layout has no cell VIA_M1M2_PR")
    instances = [instance for instance in top.each_inst() if instance.cell_index == via.cell_index()]
    if not instances:
        sys.exit(f"error: no VIA_M1M2_PR placed in {top.name}")
    instance = min(instances, key=lambda instance: distance(instance.bbox(), center))
    print(f"VIA_M1M2_PR at {instance.dtrans.disp} moved by {step * layout.dbu:.3f} um in x")
    instance.transform(db.Trans(step, 0))


def add_shape(layout, top, key):
    # A shape laid over existing geometry of its layer leaves the flat XOR empty, so the box goes where the
    # layer has nothing, on a grid from the middle of the die outwards.
    index = layout.layer(*key)
    size = round(ADDED_SIZE_UM / layout.dbu)
    outline = top.bbox()
    steps = 40
    spots = sorted(((column, row) for column in range(1, steps) for row in range(1, steps)),
                   key=lambda spot: (spot[0] - steps / 2) ** 2 + (spot[1] - steps / 2) ** 2)
    for column, row in spots:
        x = outline.left + outline.width() * column // steps
        y = outline.bottom + outline.height() * row // steps
        box = db.Box(x, y, x + size, y + size)
        if db.RecursiveShapeIterator(layout, top, index, box.enlarged(size, size), True).at_end():
            top.shapes(index).insert(box)
            print(f"{key[0]}/{key[1]} box {box.to_dtype(layout.dbu)} added to {top.name}")
            return
    sys.exit(f"error: no free spot on {key[0]}/{key[1]} in {top.name}")


def logic_instance(layout, top):
    candidates = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith(LOGIC_CELL_PREFIX) and not any(kind in name for kind in PHYSICAL_CELLS):
            candidates.append((str(instance.property(1)), instance))
    if not candidates:
        sys.exit(f"error: no logic cell placed in {top.name}")
    return min(candidates, key=lambda candidate: candidate[0])


def move_cell(layout, top, step):
    name, instance = logic_instance(layout, top)
    print(f"{name} ({layout.cell(instance.cell_index).name}) at {instance.dtrans.disp} moved by "
          f"{step * layout.dbu:.3f} um in x")
    instance.transform(db.Trans(step, 0))


def remove_cell(layout, top, step):
    name, instance = logic_instance(layout, top)
    print(f"{name} ({layout.cell(instance.cell_index).name}) at {instance.dtrans.disp} removed")
    instance.delete()


def add_li1(layout, top, step):
    add_shape(layout, top, LI1)


def add_poly(layout, top, step):
    add_shape(layout, top, POLY)


EDITS = {"met2-via": move_routing, "li1-shape": add_li1, "poly-shape": add_poly, "cell-moved": move_cell,
         "cell-removed": remove_cell}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS layout with edits in its top cell.")
    parser.add_argument("--edit", choices=sorted(EDITS), action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--site", type=float, default=0.46, help="placement site width in um")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"error: no cell {arguments.top} in {arguments.input}")
    for edit in arguments.edit:
        EDITS[edit](layout, top, round(arguments.site / layout.dbu))
    layout.write(arguments.output)


if __name__ == "__main__":
    main()
