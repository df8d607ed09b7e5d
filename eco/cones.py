#!/usr/bin/env python3
# ==========================================================================
# cones.py
# Fan-in cones of changed registers, as a patch
# ==========================================================================
"""Writes the fan-in cones of the changed registers of a synthesized netlist.

    cones.py --netlist NEW.v --liberty CELLS.lib --lef CELLS.lef ..
             --registers LIST --out PATCH.tcl
             [--record NEW.tsv --frozen-record FROZEN.tsv]

A cone runs back from a register's D pin through combinational cells and
ends at register, latch, clock-gate and macro outputs, at input ports and
at tie cells, which are copied. The patch is a Tcl file of commands that the
layout script defines: the cone's cells with their connections, each net as
new or as a leaf that the routed database already has (a register's output
pin or an input port), and the registers' D pins.
"""

import argparse
import re
import sys


def fail(message):
    print(f"cones.py: error: {message}", file=sys.stderr)
    sys.exit(1)


# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

def sequential_cells(liberty_paths):
    """Cells with a flip-flop, latch or clock-gate group, and all cell names."""
    sequential = set()
    cells = set()
    for path in liberty_paths:
        name = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    name = found.group(1)
                    cells.add(name)
                    continue
                if name and re.match(r'\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(', line):
                    sequential.add(name)
                if name and re.search(r'clock_gating_integrated_cell', line):
                    sequential.add(name)
    return sequential, cells


def pin_directions(lef_paths):
    """Direction of each pin of each macro in the LEF files."""
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    """Ports, instances and connections of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    inputs = set()
    instances = {}
    statements = text.split(";")
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("assign "):
            fail(f"assign statement not handled: {statement[:80]}")
        found = re.match(r"input\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement)
        if found:
            for port in found.group(4).split(","):
                port = unescape(port)
                if found.group(1):
                    high, low = int(found.group(2)), int(found.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add(f"{port}[{bit}]")
                else:
                    inputs.add(port)
            continue
        if re.match(r"(output|inout|wire|module|endmodule)\b", statement):
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not found:
            continue
        master, name, body = found.group(1), unescape(found.group(2)), found.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            net = unescape(net)
            if net:
                connections[pin] = net
        instances[name] = (master, connections)
    return inputs, instances


# --------------------------------------------------------------------------
# Changed registers
# --------------------------------------------------------------------------

def register_names(list_path):
    """Register instance names, with [A:B] standing for each bit from A to B."""
    names = []
    for line in open(list_path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        found = re.match(r"(.*)\[(\d+):(\d+)\](.*)$", line)
        if found:
            first, last = int(found.group(2)), int(found.group(3))
            for bit in range(first, last + 1):
                names.append(f"{found.group(1)}[{bit}]{found.group(4)}")
        else:
            names.append(line)
    return names


def register_polarity(path):
    """Instance and polarity of each register in a synthesis register record."""
    polarity = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 5:
            polarity[fields[2]] = fields[4]
    return polarity


# --------------------------------------------------------------------------
# Cones
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record")
    parser.add_argument("--frozen-record")
    args = parser.parse_args()

    sequential, library = sequential_cells(args.liberty)
    directions = pin_directions(args.lef)
    inputs, instances = read_netlist(args.netlist)

    drivers = {}
    for name, (master, connections) in instances.items():
        if master not in directions:
            fail(f"no LEF view of {master} ({name})")
        for pin, net in connections.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin} in its LEF ({name})")
            if direction == "OUTPUT":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    cone = {}
    nets = {}
    targets = []

    def visit(net):
        if net in nets:
            return
        if net in inputs:
            nets[net] = {"port": net}
            return
        if net not in drivers:
            fail(f"net {net} has no driver")
        name, pin = drivers[net]
        master, connections = instances[name]
        if master in sequential or master not in library:
            nets[net] = {"inst": name, "pin": pin}
            return
        nets[net] = None
        cone[name] = (master, connections)
        for input_pin, input_net in connections.items():
            if directions[master][input_pin] == "INPUT":
                visit(input_net)

    for register in register_names(args.registers):
        if register not in instances:
            fail(f"register {register} is not in {args.netlist}")
        master, connections = instances[register]
        if master not in sequential:
            fail(f"{register} ({master}) is not a register")
        if "D" not in connections:
            fail(f"register {register} has no D connection")
        visit(connections["D"])
        targets.append({"inst": register, "pin": "D", "net": connections["D"]})

    # A leaf or changed register that synthesis kept inverted in one netlist
    # and not in the other would join the wrong signal.
    if args.record and args.frozen_record:
        new_polarity = register_polarity(args.record)
        frozen_polarity = register_polarity(args.frozen_record)
        registers = {leaf["inst"] for leaf in nets.values() if leaf and "inst" in leaf
                     and instances[leaf["inst"]][0] in sequential}
        registers |= {target["inst"] for target in targets}
        for register in sorted(registers):
            if register not in new_polarity or register not in frozen_polarity:
                fail(f"register {register} is missing from a register record")
            if new_polarity[register] != frozen_polarity[register]:
                fail(f"register {register} is {new_polarity[register]} in {args.record} "
                     f"but {frozen_polarity[register]} in {args.frozen_record}")
        print(f"cones.py: polarity of {len(registers)} registers equal in both records")

    # New cells take the netlist's names behind a prefix, so that the
    # report leads back to the synthesized netlist.
    cells = []
    for name in sorted(cone):
        master, connections = cone[name]
        cells.append({"name": "eco_" + name.strip("_"), "master": master,
                      "connections": {pin: net for pin, net in connections.items()
                                      if directions[master][pin] in ("INPUT", "OUTPUT")}})
    def word(text):
        if re.search(r"[{}\\\s]", text):
            fail(f"name {text} can't be written as a Tcl word")
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write(f"# Cones of {args.netlist}, written by eco/cones.py\n")
        out.write("eco_sequential {" + " ".join(sorted(sequential)) + "}\n")
        for net in sorted(nets):
            leaf = nets[net]
            if leaf is None:
                out.write(f"eco_net {word(net)} new\n")
            elif "port" in leaf:
                out.write(f"eco_net {word(net)} port {word(leaf['port'])}\n")
            else:
                out.write(f"eco_net {word(net)} pin {word(leaf['inst'])} {leaf['pin']}\n")
        for cell in cells:
            pins = " ".join(f"{pin} {word(net)}" for pin, net in sorted(cell["connections"].items()))
            out.write(f"eco_cell {word(cell['name'])} {cell['master']} {{{pins}}}\n")
        for target in targets:
            out.write(f"eco_target {word(target['inst'])} {target['pin']} {word(target['net'])}\n")

    leaves = [net for net, leaf in nets.items() if leaf]
    masters = {}
    for cell in cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"cones.py: {len(targets)} registers, {len(cells)} cells, "
          f"{len(nets) - len(leaves)} new nets, {len(leaves)} leaves")
    for master in sorted(masters):
        print(f"cones.py:   {master:24s} {masters[master]}")


if __name__ == "__main__":
    main()
