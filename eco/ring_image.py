#!/usr/bin/env python3
"""Picture of the ring node's neighbourhood from a list of cell boxes by kind, with the ECO's cells marked."""
import argparse

import klayout.db as db
import klayout.lay as lay

# kind: fill colour, frame colour, pattern
KINDS = {
    "filler": (0xE8E8E8, 0xC8C8C8, 0),
    "eco_fill": (0xFFD0A0, 0xE0A060, 0),
    "start": (0x9CB4D8, 0x5070A0, 0),
    "ring": (0x4878C0, 0x204880, 0),
    "macro": (0xF0B8B8, 0xC08080, 0),
    "eco": (0xE02020, 0x800000, 0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ring_node")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(KINDS)}
    count = {kind: 0 for kind in KINDS}
    area = None
    with open(args.cells) as cells:
        for line in cells:
            kind, *corners = line.split()
            box = db.DBox(*(float(value) for value in corners))
            if kind == "area":
                area = box
                continue
            top.shapes(layers[kind]).insert(box & area)
            count[kind] += 1
    if count["eco"] == 0:
        raise SystemExit("error: no cell of the ECO in " + args.cells)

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
        kind = list(KINDS)[node.source_layer - 1]
        fill, frame, pattern = KINDS[kind]
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        view.set_layer_properties(iterator, node)
        iterator.next()
    box = area
    view.zoom_box(box)
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print("ring node picture: " + ", ".join(f"{count[kind]} {kind}" for kind in KINDS))


if __name__ == "__main__":
    main()
