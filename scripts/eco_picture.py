#!/usr/bin/env python3
"""Picture of where an ECO put its cells

Reads the boxes that eco_picture.tcl writes and draws them over the die:
memories grey, cells copied or added by the ECO red, new registers black
and spare cells blue. Each box is drawn at least 6 um wide so that single
cells show at the picture's scale.
"""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"die": 0xffffff, "macro": 0xbbbbbb, "eco": 0xd62728, "spare": 0x1f77b4, "register": 0x000000}
MINIMUM = 6.0


def main():
    if len(sys.argv) != 4:
        print("usage: eco_picture.py BOXES PNG WIDTH")
        return 1
    boxes_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(COLOURS)}
    counts = {}
    with open(boxes_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[0] not in COLOURS:
                print(f"eco_picture: unread line: {line.strip()}")
                return 1
            kind = fields[0]
            x1, y1, x2, y2 = (float(value) for value in fields[1:])
            if kind not in ("die", "macro"):
                cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
                half = MINIMUM / 2
                x1, x2 = min(x1, cx - half), max(x2, cx + half)
                y1, y2 = min(y1, cy - half), max(y2, cy + half)
            top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))
            counts[kind] = counts.get(kind, 0) + 1
    if counts.get("die") != 1 or not counts.get("eco"):
        print(f"eco_picture: the boxes hold no die or no ECO cell: {counts}")
        return 1
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "eco"
    for kind in COLOURS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(kind) + 1}/0@{index + 1}"
        properties.fill_color = COLOURS[kind]
        properties.frame_color = 0x444444 if kind == "die" else COLOURS[kind]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, width, width // 2)
    print(f"eco_picture: wrote {png_path} ({width} x {width // 2}): {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
