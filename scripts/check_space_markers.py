#!/usr/bin/env python3
# ==========================================================================
# check_space_markers.py
# Metal spacing markers judged again on the whole merged layout
# ==========================================================================
"""Usage: check_space_markers.py REPORT.lyrdb LAYOUT.gds TOP_CELL

Each space-or-notch marker (M2.b to M5.b) of a DRC report is judged again
on the whole layout: the rule's euclidian space check is run on the merged
shapes of its layer near the marker, and any pair of edges that it finds
within the marker's box fails. The DRC of the block reads each partition cut
down to the region near its edges, which can leave a notch at the cut that
the whole layout does not have. Exits 1 if a marker stands on the whole
layout, and 2 if the inputs cannot be read or a marker is not of a known
rule or not an edge pair. Given the cut layout that the DRC read, it must
find the markers again.
"""

import re
import sys

import klayout.db as db

# Layer (GDS number, datatype) and minimum space in um, the kit's Mn.b
SPACE_RULES = {
    "M2.b": ((10, 0), 0.21),
    "M3.b": ((30, 0), 0.21),
    "M4.b": ((50, 0), 0.21),
    "M5.b": ((67, 0), 0.21),
}

# Shapes are gathered this far around a marker (um), and an edge pair of the
# check counts for the marker if it lies within this margin of its box (um)
WINDOW = 3.0
MARGIN = 0.05


def markers(report_path):
    """[(rule, [(x, y), ...])] of the spacing markers in a report."""
    text = open(report_path).read()
    found = []
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^'<]+)'?</category>", item)
        if not category or not re.fullmatch(r"M\d\.b", category.group(1)):
            continue
        if category.group(1) not in SPACE_RULES:
            sys.exit(f"check_space_markers.py: no rule value for {category.group(1)}")
        pair = re.search(r"edge-pair: \(([^)]*)\)\|\(([^)]*)\)", item)
        if not pair:
            sys.exit(f"check_space_markers.py: a {category.group(1)} marker is not an edge pair")
        points = []
        for edge in pair.groups():
            points += [tuple(float(v) for v in point.split(",")) for point in edge.split(";")]
        found.append((category.group(1), points))
    return found


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    report_path, layout_path, top_name = sys.argv[1:4]

    layout = db.Layout()
    layout.read(layout_path)
    top = layout.cell(top_name)
    if top is None:
        print(f"check_space_markers.py: no cell {top_name} in {layout_path}")
        sys.exit(2)

    found = markers(report_path)
    if not found:
        print(f"check_space_markers.py: no spacing marker in {report_path}")
        sys.exit(2)

    failures = 0
    for rule, points in found:
        (layer_number, datatype), minimum = SPACE_RULES[rule]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        box = db.DBox(min(xs), min(ys), max(xs), max(ys))
        window = box.enlarged(WINDOW, WINDOW).to_itype(layout.dbu)
        near = box.enlarged(MARGIN, MARGIN).to_itype(layout.dbu)
        layer = layout.layer(layer_number, datatype)
        shapes = db.Region(top.begin_shapes_rec_touching(layer, window)).merged()
        if shapes.is_empty():
            print(f"FAIL  {rule} at ({xs[0]:.3f}, {ys[0]:.3f}): no shape of the layer found")
            failures += 1
            continue
        pairs = shapes.space_check(int(round(minimum / layout.dbu)), False, db.Metrics.Euclidian)
        standing = [p for p in pairs.each() if near.contains(p.first.p1) or near.contains(p.second.p1)
                    or near.contains(p.first.p2) or near.contains(p.second.p2)]
        verdict = "FAIL" if standing else "PASS"
        failures += verdict == "FAIL"
        print(f"{verdict}  {rule} at ({xs[0]:.3f}, {ys[0]:.3f}): {len(standing)} pairs closer than "
              f"{minimum:.2f} um at the marker in {layout_path}")

    print(f"{len(found) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
