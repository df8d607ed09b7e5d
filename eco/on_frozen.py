#!/usr/bin/env python3
# ==========================================================================
# on_frozen.py
# Sign-off configuration of the patched bench on frozen RTL
# ==========================================================================
"""Writes a copy of an ECO configuration whose design file names the
frozen RTL with the patched bench.

    on_frozen.py --config signoff/hb_part_eco.toml --out DIR

The copy's bench check then shows which runs tell the frozen RTL from the
patched one.
"""

import argparse
import json
import os
import re
import sys

PATCHED = "build/eco/src/"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = open(args.config).read()
    found = re.search(r'^design\s*=\s*"([^"]+)"', config, re.M)
    if not found:
        sys.exit(f"on_frozen.py: no design in {args.config}")
    design = json.load(open(found.group(1)))

    rtl = [name for name in design["files"] if name.startswith(PATCHED)]
    if len(rtl) != len(design["files"]):
        sys.exit("on_frozen.py: the design names RTL outside the patched copy")
    design["files"] = [name[len(PATCHED):] for name in rtl]

    os.makedirs(args.out, exist_ok=True)
    design_path = os.path.join(args.out, "design.json")
    with open(design_path, "w") as out:
        json.dump(design, out, indent=1)
        out.write("\n")
    config = config.replace(found.group(0), f'design = "{design_path}"')
    with open(os.path.join(args.out, "config.toml"), "w") as out:
        out.write(config)


if __name__ == "__main__":
    main()
