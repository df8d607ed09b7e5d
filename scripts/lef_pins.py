#!/usr/bin/env python3
# ==========================================================================
# lef_pins.py
# Pins of two LEF abstracts compared
# ==========================================================================
"""Compares the pins of two LEF abstracts of one level: name, direction,
use and every port shape. Antenna figures, which follow the routing
inside, are left out. Exits 1 on any difference.

    lef_pins.py OLD.lef NEW.lef
"""

import re
import sys


def pins(path):
    result = {}
    text = open(path).read()
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        lines = [" ".join(line.split()) for line in body.splitlines()]
        result[name] = [line for line in lines if line and not line.startswith("ANTENNA")]
    size = re.search(r"^\s*SIZE .*$", text, re.M)
    return result, " ".join(size.group(0).split()) if size else ""


def main():
    old, old_size = pins(sys.argv[1])
    new, new_size = pins(sys.argv[2])
    faults = 0
    if old_size != new_size:
        print(f"size: {old_size} against {new_size}")
        faults += 1
    for name in sorted(set(old) | set(new)):
        if name not in new or name not in old:
            print(f"{name}: only in {'the first' if name in old else 'the second'}")
            faults += 1
        elif old[name] != new[name]:
            print(f"{name}: differs")
            faults += 1
    shapes = sum(sum(1 for line in body if line.startswith(("RECT", "POLYGON"))) for body in old.values())
    print(f"lef_pins.py: {len(old)} and {len(new)} pins, {shapes} shapes in the first, {faults} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
