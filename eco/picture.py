#!/usr/bin/env python3
# ==========================================================================
# picture.py
# Picture of a level with chosen cells marked
# ==========================================================================
"""Draws a level's cells from its DEF, the listed cells in red.

    picture.py --def FINAL.def --lef CELLS.lef .. --added LIST --out PICTURE.png

LIST holds an instance name at the start of each line, before a tab or a
comma: an ECO's added cells, or the list of spare cells.
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--added", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    added = {re.split(r"[\t,]", line.strip())[0] for line in open(args.added) if line.strip()}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("level")
    cells = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    new = layout.layer(3, 0)
    outline = layout.layer(4, 0)

    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA (.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
    top.shapes(outline).insert(db.Polygon([db.Point(die[i] * 1000 // units, die[i + 1] * 1000 // units)
                                           for i in range(0, len(die), 2)]))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    count = 0
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
            components):
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) * 1000 // units, int(y) * 1000 // units
        box = db.Box(x0, y0, x0 + int(width * 1000), y0 + int(height * 1000))
        name = name.replace("\\", "")
        if name in added:
            layer = new
            count += 1
        elif master.startswith("sg13g2_"):
            layer = cells
        else:
            layer = macros
        top.shapes(layer).insert(box)

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("level").cell_index(), index)
    for layer_index, (color, fill) in zip((1, 2, 3, 4), ((0xc8c8c8, True), (0x7090b0, True),
                                                         (0xe02020, True), (0x000000, False))):
        node = lay.LayerProperties()
        node.source = f"{layer_index}/0@{index + 1}"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0 if fill else 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    bbox = top.bbox()
    height = int(args.width * bbox.height() / bbox.width())
    view.save_image(args.out, args.width, height)
    print(f"picture.py: {args.out}, {count} cells marked")


if __name__ == "__main__":
    main()
