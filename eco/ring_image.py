#!/usr/bin/env python3
"""Picture of the ring node's area with the used spares and the wires of the changed nets marked."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

# kind: fill colour, frame colour
KINDS = {
    "filler": (0xEEEEEE, 0xD0D0D0),
    "logic": (0xB8C8E0, 0x7890B8),
    "ring": (0x6890D0, 0x305890),
    "macro": (0xF0C8C8, 0xC09090),
    "spare": (0xC8E8C0, 0x70A868),
    "wire": (0xF08000, 0xF08000),
    "used": (0xE02020, 0x600000),
}
WIRE_WIDTH_UM = 0.5
# the shortest side of the picture as a share of the longest
ASPECT = 0.5


def read_cells(path):
    boxes, nets, area = [], set(), None
    with open(path) as cells:
        for line in cells:
            kind, *fields = line.split()
            if kind == "net":
                nets.add(fields[0].replace("\\", ""))
            elif kind == "area":
                area = db.DBox(*(float(value) for value in fields))
            else:
                boxes.append((kind, db.DBox(*(float(value) for value in fields))))
    if area is None:
        raise SystemExit(f"error: no area in {path}")
    return area, boxes, nets


def routed_segments(def_path, nets):
    """Centre lines of the routed wires of the named nets, in um."""
    segments, found = [], set()
    units = 1000.0
    with open(def_path) as text:
        content = text.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
    if match:
        units = float(match[1])
    section = content[content.index("\nNETS "):content.index("END NETS")]
    for statement in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head[1].replace("\\", "") not in nets:
            continue
        found.add(head[1].replace("\\", ""))
        for route in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
                point = (float(x) if x != "*" else last[0], float(y) if y != "*" else last[1])
                if last is not None and point != last:
                    segments.append((last, point))
                last = point
    missing = nets - found
    if missing:
        raise SystemExit(f"error: {len(missing)} changed nets not in {def_path}, such as {sorted(missing)[0]}")
    return [((a[0] / units, a[1] / units), (b[0] / units, b[1] / units)) for a, b in segments]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    area, boxes, nets = read_cells(args.cells)
    grow = max(0.0, ASPECT * area.width() - area.height()) / 2
    area = db.DBox(area.left, area.bottom - grow, area.right, area.top + grow)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ring_node")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(KINDS)}
    count = {kind: 0 for kind in KINDS}
    for kind, box in boxes:
        top.shapes(layers[kind]).insert(box & area)
        count[kind] += 1
    half = WIRE_WIDTH_UM / 2
    for (x0, y0), (x1, y1) in routed_segments(args.def_path, nets):
        wire = db.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        if wire.overlaps(area):
            top.shapes(layers["wire"]).insert(wire & area)
            count["wire"] += 1
    if count["used"] == 0 or count["wire"] == 0:
        raise SystemExit(f"error: no used spare or no changed wire in the area of {args.cells}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        fill, frame = KINDS[list(KINDS)[node.source_layer - 1]]
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        view.set_layer_properties(iterator, node)
        iterator.next()
    view.zoom_box(area)
    view.save_image(args.out, args.width, int(args.width * area.height() / area.width()))
    print("ring node picture: " + ", ".join(f"{count[kind]} {kind}" for kind in KINDS))


if __name__ == "__main__":
    main()
