#!/usr/bin/env python3
# ==========================================================================
# check_area_markers.py
# Metal area markers measured on the whole merged layout
# ==========================================================================
"""Usage: check_area_markers.py REPORT.lyrdb LAYOUT.gds TOP_CELL [--min-scale S]

Each minimum-area marker (M1.d to M5.d) of a DRC report is measured again on
the whole layout: the merged polygon of its layer that touches the marker
must reach the rule's minimum. The sign-off DRC of the block reads the
partitions cut down to the region near their edges, which splits some
polygons there. Exits 1 if any marker's polygon is too small or cannot be
found, and 2 if the inputs cannot be read. --min-scale raises the minimum,
for the check's own test.
"""

import re
import sys

import klayout.db as db

# Layer (GDS number, datatype) and minimum area in um2, kit rules M1.d to M5.d
AREA_RULES = {
    "M1.d": ((8, 0), 0.09),
    "M2.d": ((10, 0), 0.144),
    "M3.d": ((30, 0), 0.144),
    "M4.d": ((50, 0), 0.144),
    "M5.d": ((67, 0), 0.144),
}


def markers(report_path):
    """[(rule, [(x, y), ...])] of the minimum-area markers in a report."""
    text = open(report_path).read()
    found = []
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^'<]+)'?</category>", item)
        polygon = re.search(r"polygon: \(([^)]*)\)", item)
        if not category or category.group(1) not in AREA_RULES:
            continue
        if not polygon:
            sys.exit(f"check_area_markers.py: a {category.group(1)} marker has no polygon")
        points = [tuple(float(v) for v in pair.split(",")) for pair in polygon.group(1).split(";")]
        found.append((category.group(1), points))
    return found


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        sys.exit(2)
    report_path, layout_path, top_name = sys.argv[1:4]
    scale = 1.0
    if "--min-scale" in sys.argv:
        scale = float(sys.argv[sys.argv.index("--min-scale") + 1])

    layout = db.Layout()
    layout.read(layout_path)
    top = layout.cell(top_name)
    if top is None:
        print(f"check_area_markers.py: no cell {top_name} in {layout_path}")
        sys.exit(2)

    failures = 0
    found = markers(report_path)
    for rule, points in found:
        (layer_number, datatype), minimum = AREA_RULES[rule]
        minimum *= scale
        marker = db.DPolygon([db.DPoint(x, y) for x, y in points]).to_itype(layout.dbu)
        layer = layout.layer(layer_number, datatype)
        nearby = db.Region(top.begin_shapes_rec_touching(layer, marker.bbox().enlarged(2000, 2000))).merged()
        touching = nearby.interacting(db.Region(marker))
        if touching.is_empty():
            print(f"FAIL  {rule} at {points[0]}: no shape of the layer found")
            failures += 1
            continue
        area = min(polygon.area() for polygon in touching.each()) * layout.dbu ** 2
        verdict = "PASS" if area >= minimum - 1e-9 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  {rule} at ({points[0][0]:.3f}, {points[0][1]:.3f}): {area:.4f} um2 whole, minimum {minimum:.4f}")

    print(f"{len(found) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
