#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py
# Sign-off power of one level by unit and kind
# ==========================================================================

import argparse
import json
import math
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

TOLERANCE = 0.005
TABLE_FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload)_|_clock\d*$")
PORT_NAME = re.compile(r"^(input|output)\d+$|^scan_(in|out)_buffer_\d+$")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|load_slew|max_cap|split|wire|max_length)\d+$")
REMAP_NAME = re.compile(r"^remap\d+$")
UNNAMED_NAME = re.compile(r"^_\d+_$")

SHARED = "logic feeding several units"
PORTS_ONLY = "logic feeding output ports only"
UNASSIGNED = "layout-added, unassigned"

KINDS = [
    ("register", "Registers"),
    ("gate", "Clock gates"),
    ("clock", "Clock tree"),
    ("memory", "Memories"),
    ("block", "Partitions"),
    ("logic", "Logic"),
    ("layout", "Layout bufs"),
    ("other", "Other"),
]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def milli(watts):
    return watts * 1e3


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.gate = False
        self.memory = False
        self.filler = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def follower(self):
        """'buffer' or 'inverter' for a one-input cell that repeats its input."""
        if len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.functions.get(self.outputs()[0], ""))
        source = self.inputs()[0]
        if function == source:
            return "buffer"
        if function in (f"!{source}", f"{source}'"):
            return "inverter"
        return None


LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^(){}]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}"]*?)\s*;|(\})')


def read_liberty(path, cells):
    text = open(need(path)).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    opened = 0
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, attribute, value, closing = match.groups()
        if group:
            opened += 1
            name = argument.strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                cell = cells.setdefault(name, Cell(name))
            elif cell and group in ("ff", "latch", "ff_bank", "latch_bank"):
                cell.sequential = True
            elif cell and group == "memory":
                cell.memory = True
        elif closing:
            if not stack:
                fail(f"{path}: unbalanced braces")
            group, _ = stack.pop()
            if group == "cell":
                cell = None
        elif cell and stack:
            value = value.strip().strip('"')
            group, name = stack[-1]
            pin = re.sub(r"\[.*$", "", name)
            if attribute == "clock_gating_integrated_cell":
                cell.gate = True
            elif attribute == "is_filler_cell" and value == "true":
                cell.filler = True
            elif attribute == "direction" and group in ("pin", "bus"):
                cell.directions[pin] = value
                if len(stack) >= 2 and stack[-2][0] == "bus":
                    cell.directions[re.sub(r"\[.*$", "", stack[-2][1])] = value
            elif attribute == "function" and group == "pin":
                cell.functions[pin] = value
    if stack:
        fail(f"{path}: {len(stack)} groups left open")
    if opened != text.count("{"):
        fail(f"{path}: {text.count('{') - opened} groups not read")


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(
    r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=#])|(\S)")


def tokens(path):
    text = open(need(path)).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    for match in NETLIST_TOKEN.finditer(text):
        escaped, word, constant, number, mark, stray = match.groups()
        if stray:
            fail(f"{path}: unexpected character {stray!r} at offset {match.start()}")
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("word", word)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


def statements(path):
    statement = []
    for token in tokens(path):
        if token == ("word", "endmodule"):
            if statement:
                fail(f"{path}: statement not closed before endmodule")
            yield [token]
        elif token == ("mark", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        fail(f"{path}: statement not closed at end of file")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        self.pins = {}
        modules = 0
        for statement in statements(path):
            head = statement[0]
            if head == ("word", "module"):
                modules += 1
                if modules > 1:
                    fail(f"{path}: more than one module")
                self.module = statement[1][1]
            elif head == ("word", "endmodule"):
                continue
            elif head[1] in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif head[1] == "assign":
                fail(f"{path}: assign statements are not read ({self.text(statement)[:80]})")
            else:
                self.instance(statement, cells)
        for port, direction in self.ports.items():
            for net in self.bits_of_name(port):
                if direction == "input":
                    self.driver[net] = ("port", port)
        self.output_nets = {net for port, direction in self.ports.items() if direction == "output"
                            for net in self.bits_of_name(port)}

    @staticmethod
    def text(statement):
        return " ".join(value for _, value in statement)

    def declare(self, statement):
        kind = statement[0][1]
        rest = statement[1:]
        width = None
        if rest and rest[0] == ("mark", "["):
            if len(rest) < 5 or rest[2] != ("mark", ":") or rest[4] != ("mark", "]"):
                fail(f"{self.path}: range not read in '{self.text(statement)[:80]}'")
            width = (int(rest[1][1]), int(rest[3][1]))
            rest = rest[5:]
        for token in rest:
            if token == ("mark", ","):
                continue
            if token[0] not in ("name", "word"):
                fail(f"{self.path}: declaration not read: '{self.text(statement)[:80]}'")
            if width:
                self.widths[token[1]] = width
            if kind != "wire":
                self.ports[token[1]] = kind

    def bits_of_name(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, items):
        """Nets of a connection, most significant first; None for a constant bit."""
        if not items:
            return []
        if items[0] == ("mark", "{"):
            if items[-1] != ("mark", "}"):
                fail(f"{self.path}: concatenation not closed")
            result, part, depth = [], [], 0
            for token in items[1:-1]:
                if token == ("mark", ",") and depth == 0:
                    result.extend(self.expression(part))
                    part = []
                    continue
                depth += token == ("mark", "{")
                depth -= token == ("mark", "}")
                part.append(token)
            result.extend(self.expression(part))
            return result
        if items[0][0] == "constant":
            match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)", items[0][1])
            size = int(match.group(1)) if match.group(1) else 32
            return [None] * size
        if items[0][0] in ("name", "word"):
            name = items[0][1]
            if len(items) == 1:
                return self.bits_of_name(name)
            if items[1] == ("mark", "[") and items[-1] == ("mark", "]"):
                inner = items[2:-1]
                if len(inner) == 1:
                    return [f"{name}[{inner[0][1]}]"]
                if len(inner) == 3 and inner[1] == ("mark", ":"):
                    high, low = int(inner[0][1]), int(inner[2][1])
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
        fail(f"{self.path}: connection not read: '{self.text(items)[:80]}'")

    def instance(self, statement, cells):
        if len(statement) < 4 or statement[0][0] != "word" or statement[1][0] not in ("name", "word") \
                or statement[2] != ("mark", "(") or statement[-1] != ("mark", ")"):
            fail(f"{self.path}: statement not read: '{self.text(statement)[:80]}'")
        cell_name, name = statement[0][1], statement[1][1]
        cell = cells.get(cell_name)
        if cell is None:
            fail(f"{self.path}: no Liberty or block view for cell {cell_name} of {name}")
        if name in self.instances:
            fail(f"{self.path}: instance {name} given twice")
        body = statement[3:-1]
        connections = {}
        index = 0
        while index < len(body):
            if body[index] == ("mark", ","):
                index += 1
                continue
            if index + 2 >= len(body) or body[index] != ("mark", ".") or body[index + 2] != ("mark", "("):
                fail(f"{self.path}: connection of {name} not read")
            pin = body[index + 1][1]
            depth, end = 0, index + 2
            while True:
                if end >= len(body):
                    fail(f"{self.path}: connection {pin} of {name} not closed")
                depth += body[end] == ("mark", "(")
                depth -= body[end] == ("mark", ")")
                if depth == 0:
                    break
                end += 1
            nets = self.expression(body[index + 3:end])
            direction = cell.directions.get(pin)
            if direction is None:
                fail(f"{self.path}: cell {cell_name} has no pin {pin} ({name})")
            for position, net in enumerate(nets):
                bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                if net is None:
                    continue
                connections[bit] = net
                if direction == "output":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, bit)
                else:
                    self.sinks[net].append((name, bit))
            index = end + 1
        self.instances[name] = cell_name
        self.pins[name] = connections


def block_cell(path, name):
    """A hardened block's pins from the header of its own netlist."""
    cell = Cell(name)
    for statement in statements(path):
        head = statement[0][1]
        if head in ("input", "output", "inout"):
            rest = statement[1:]
            if rest and rest[0] == ("mark", "["):
                rest = rest[5:]
            for token in rest:
                if token[0] in ("name", "word"):
                    cell.directions[token[1]] = head
        elif head not in ("module", "wire"):
            break
    if not cell.directions:
        fail(f"{path}: no ports read")
    return cell


# --------------------------------------------------------------------------
# Sign-off files
# --------------------------------------------------------------------------

class Row:
    __slots__ = ("name", "cell", "internal", "switching", "leakage", "total")


def read_instances(path):
    rows = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TABLE_FIELDS:
            fail(f"{path}:1: header is {header}, not {TABLE_FIELDS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, not 6: {line.strip()[:80]!r}")
            row = Row()
            row.name, row.cell = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number in {line.strip()[:80]!r}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: not a finite number in {line.strip()[:80]!r}")
            row.internal, row.switching, row.leakage, row.total = values
            # The power run sums in single precision, a few parts in 1e7.
            parts = row.internal + row.switching + row.leakage
            if abs(parts - row.total) > 1e-6 * max(abs(row.total), abs(parts)) + 1e-15:
                fail(f"{path}:{number}: total {row.total} is not the sum of its parts {parts}")
            if row.name in rows:
                fail(f"{path}:{number}: instance {row.name} given twice")
            rows[row.name] = row
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    applying = False
    with open(need(path)) as lines:
        for number, line in enumerate(lines, start=1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match and not applying:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: not a number in {line[:80]!r}")
                continue
            # The loop that applies the table follows it and is skipped
            if line.startswith("foreach "):
                applying = True
            if not applying and line.strip():
                fail(f"{path}:{number}: line not read: {line[:80]!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_clock_groups(path):
    groups = defaultdict(set)
    clocks = {}
    finished = False
    with open(need(path)) as lines:
        for number, line in enumerate(lines, start=1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP":
                groups[fields[1]].add(fields[2])
            elif len(fields) == 4 and fields[0] == "CLOCK":
                clocks[fields[1]] = (float(fields[2]), int(fields[3]))
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
            elif line.strip():
                fail(f"{path}:{number}: line not read: {line.strip()[:80]!r}")
    if not finished or not clocks:
        fail(f"{path}: the clock session did not finish")
    return groups, clocks


def read_report(path):
    report = json.load(open(need(path)))
    try:
        figures = report["figures"]
        power = report["checks"]["power"]
    except KeyError as missing:
        fail(f"{path}: no {missing}")
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if name not in figures:
            fail(f"{path}: no figure {name}")
    run = {}
    for item in power.get("items", []):
        if item.get("name") == "total":
            match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
            if match:
                run = {"run": match.group(1), "mode": match.group(2), "corner": match.group(3)}
    if not run:
        fail(f"{path}: the power check names no run, mode and corner")
    return report, figures, power, run


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

class Output:
    def __init__(self):
        self.lines = []
        self.records = []

    def say(self, text=""):
        self.lines.append(text)

    def paragraph(self, text):
        self.lines.extend(textwrap.wrap(text, 100) or [""])

    def title(self, text):
        self.say()
        self.say(text)
        self.say("=" * len(text))
        self.say()

    def table(self, key, header, rows, notes=()):
        cells = [[str(value) for value in row] for row in rows]
        widths = [max([len(str(header[column]))] + [len(row[column]) for row in cells if row[0] != "--"])
                  for column in range(len(header))]

        def line(values):
            first = f"{values[0]:<{widths[0]}}"
            rest = [f"{value:>{width}}" for value, width in zip(values[1:], widths[1:])]
            return "  ".join([first] + rest).rstrip()

        rule = "  ".join("-" * width for width in widths)
        self.say(line(header))
        self.say(rule)
        for row in cells:
            if row[0] == "--":
                self.say(rule)
                continue
            self.say(line(row))
            for column, value in zip(header[1:], row[1:]):
                self.records.append((key, row[0], column, value))
        for note in notes:
            self.paragraph(note)


def mw(watts, places=3):
    return f"{milli(watts):.{places}f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "not available: no power"


def rate(value, places=3):
    return f"{value:.{places}f}"


# --------------------------------------------------------------------------
# Breakdown
# --------------------------------------------------------------------------

def group_name(instance):
    name = re.sub(r"\$_.*$", "", instance)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of one level by unit and kind")
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="folder holding each level's sign-off report")
    parser.add_argument("--handoff", required=True, help="folder holding each level's routed netlist")
    parser.add_argument("--lib", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", type=int, default=20, help="register groups listed")
    arguments = parser.parse_args()

    level = arguments.level
    level_dir = os.path.join(arguments.signoff, level)
    report, figures, power_check, run = read_report(os.path.join(level_dir, "report.json"))
    rows = read_instances(os.path.join(level_dir, "power", "instances.tsv"))
    activity = read_activity(os.path.join(level_dir, "activity", "activity.tcl"))
    clock_groups, clock_list = read_clock_groups(os.path.join(level_dir, "power", "clocks.log"))

    # Liberty of the power run's corner
    cells = {}
    corner = run["corner"]
    liberty = sorted(entry for entry in os.listdir(arguments.lib) if entry.endswith(f"_{corner}.lib"))
    if not any(entry.startswith("sg13g2_stdcell_") for entry in liberty):
        fail(f"{arguments.lib}: no standard-cell Liberty of corner {corner}")
    for entry in liberty:
        read_liberty(os.path.join(arguments.lib, entry), cells)

    # Hardened blocks at their own run's power
    blocks = {}
    for cell_name in sorted({row.cell for row in rows.values()} - set(cells)):
        block_report = os.path.join(arguments.signoff, cell_name, "report.json")
        block_netlist = os.path.join(arguments.handoff, cell_name, f"{cell_name}.v")
        if not os.path.isfile(block_report):
            fail(f"cell {cell_name} has no Liberty in {arguments.lib} and no report {block_report}")
        _, block_figures, _, block_run = read_report(block_report)
        blocks[cell_name] = (block_figures["power_mw"] * 1e-3, block_run)
        cells[cell_name] = block_cell(block_netlist, cell_name)
        for note in power_check.get("notes", []):
            match = re.search(rf"each {re.escape(cell_name)} counts with the ([\d.]+) mW", note)
            if match and abs(float(match.group(1)) - block_figures["power_mw"]) > 0.006:
                fail(f"{level} counts {cell_name} at {match.group(1)} mW, its report gives "
                     f"{block_figures['power_mw']:.3f} mW")

    netlist = Netlist(os.path.join(arguments.handoff, level, f"{level}.v"), cells)
    if netlist.module != level:
        fail(f"{netlist.path} holds module {netlist.module}, not {level}")

    # Netlist against the power table
    for name, row in rows.items():
        if row.cell not in cells:
            fail(f"instances.tsv: cell {row.cell} of {name} has no Liberty")
        if name in netlist.instances:
            if netlist.instances[name] != row.cell:
                fail(f"{name} is {row.cell} in instances.tsv, {netlist.instances[name]} in {netlist.path}")
        elif not cells[row.cell].filler:
            fail(f"{name} ({row.cell}) of instances.tsv is not in {netlist.path}")
    for name in netlist.instances:
        if name not in rows:
            fail(f"{name} of {netlist.path} is not in instances.tsv")

    # Kind and unit of each instance
    kind = {}
    origin = {}
    unit = {}
    follower = {}
    for name, row in rows.items():
        cell = cells[row.cell]
        repeat = cell.follower()
        follower[name] = repeat
        if row.cell in blocks:
            kind[name] = "block"
        elif cell.memory:
            kind[name] = "memory"
        elif cell.gate:
            kind[name] = "gate"
        elif cell.sequential:
            kind[name] = "register"
        elif cell.filler or "decap" in row.cell or "antenna" in row.cell:
            kind[name] = "other"
        else:
            kind[name] = "logic"

        if kind[name] == "other":
            origin[name] = "antenna" if "antenna" in row.cell else "fill"
        elif CLOCK_TREE_NAME.search(name):
            origin[name] = "clock"
        elif PORT_NAME.match(name):
            origin[name] = "port"
        elif HOLD_NAME.match(name):
            origin[name] = "hold"
        elif REPAIR_NAME.match(name):
            origin[name] = "repair"
        elif REMAP_NAME.match(name):
            origin[name] = "remap"
        elif UNNAMED_NAME.match(name):
            origin[name] = "unnamed"
        else:
            origin[name] = "named"

        if origin[name] in ("clock", "port", "hold", "repair") and not repeat:
            fail(f"{name} ({row.cell}) is named as a layout-added {origin[name]} buffer but is none")
        if origin[name] == "clock":
            kind[name] = "clock"
        elif origin[name] in ("port", "hold", "repair"):
            kind[name] = "layout"
        if origin[name] in ("named", "clock") and "." in name:
            unit[name] = name.split(".", 1)[0]
        elif origin[name] == "named":
            unit[name] = name
        elif origin[name] == "unnamed":
            unit[name] = None
        else:
            unit[name] = UNASSIGNED

    # Unnamed synthesis logic goes to the unit of the cells it feeds
    through = {"unnamed", "port", "hold", "repair", "remap"}
    driven = defaultdict(list)
    for net, (name, _) in netlist.driver.items():
        if name != "port":
            driven[name].append(net)
    reached = {}

    def feeds(start):
        stack, visiting = [(start, False)], {start}
        while stack:
            name, ready = stack.pop()
            if name in reached:
                continue
            sinks = [sink for net in driven[name] for sink, _ in netlist.sinks.get(net, ())]
            if not ready:
                stack.append((name, True))
                for sink in sinks:
                    if origin[sink] in through and sink not in reached and sink not in visiting:
                        visiting.add(sink)
                        stack.append((sink, False))
                continue
            found = set()
            if any(net in netlist.output_nets for net in driven[name]):
                found.add("output ports")
            for sink in sinks:
                if origin[sink] in through:
                    found |= reached.get(sink, set())
                elif unit[sink] and unit[sink] != UNASSIGNED:
                    found.add(unit[sink])
            reached[name] = found
        return reached[start]

    by_fanout = Counter()
    for name in rows:
        if origin[name] != "unnamed":
            continue
        units = feeds(name)
        named = units - {"output ports"}
        if len(named) == 1:
            unit[name] = next(iter(named))
            by_fanout[unit[name]] += rows[name].total
        elif not named and units:
            unit[name] = PORTS_ONLY
        else:
            unit[name] = SHARED

    # Clock roots and gates
    clock_ports = {}
    for clock, (period, _) in clock_list.items():
        if clock not in netlist.ports:
            fail(f"clock {clock} of clocks.log is not a port of {level}")
        clock_ports[clock] = period
    traced = {}

    def trace(net):
        """(root, gate) of a clock net: the port or driving cell it comes from, and the nearest gate."""
        path = []
        while net not in traced:
            path.append(net)
            source = netlist.driver.get(net)
            if source is None:
                result = ("undriven", None)
                break
            name, pin = source
            if name == "port":
                result = (pin, None)
                break
            if kind[name] == "gate":
                root = trace(netlist.pins[name]["CLK"])[0]
                result = (root, name)
                break
            if follower[name]:
                net = netlist.pins[name][cells[rows[name].cell].inputs()[0]]
                continue
            result = (f"{rows[name].cell} {name}", None)
            break
        else:
            result = traced[net]
        for step in path:
            traced[step] = result
        return result

    # Macros take as clock pins the inputs that trace back to a clock port
    clock_pin = {}
    for name in rows:
        connections = netlist.pins.get(name, {})
        if kind[name] in ("register", "gate"):
            clock_pin[name] = {"CLK": trace(connections["CLK"])} if "CLK" in connections else {}
        elif kind[name] == "clock":
            pin = cells[rows[name].cell].inputs()[0]
            clock_pin[name] = {pin: trace(connections[pin])}
        elif kind[name] in ("memory", "block"):
            inputs = [pin for pin, net in connections.items()
                      if cells[rows[name].cell].directions.get(re.sub(r"\[.*$", "", pin)) == "input"]
            clock_pin[name] = {pin: trace(connections[pin]) for pin in inputs
                               if trace(connections[pin])[0] in clock_ports}

    registers = [name for name in rows if kind[name] == "register"]
    for name in registers:
        root, _ = clock_pin[name].get("CLK", ("unconnected", None))
        if root not in clock_ports:
            fail(f"register {name} is clocked from {root}, not from a clock port")
    for clock, (_, count) in clock_list.items():
        found = sum(1 for name in rows if kind[name] in ("register", "memory", "block")
                    and any(root == clock for root, _ in clock_pin[name].values()))
        if found != count:
            fail(f"clocks.log gives {count} registers on {clock}, the netlist traces {found}")
    listed = clock_groups.get("sequential", set())
    sequential_here = {name for name in rows if kind[name] in ("register", "memory", "block")}
    if listed != sequential_here:
        missing = sorted(listed ^ sequential_here)[:3]
        fail(f"clocks.log lists {len(listed)} sequential cells, the netlist has {len(sequential_here)} "
             f"(first differences {missing})")

    def clocked(name, pin="CLK"):
        root = clock_pin[name][pin][0]
        value = activity.get(f"{name}.{pin}")
        if value is None or root not in clock_ports:
            return None
        return value[0] * clock_ports[root] / 2

    def toggles(name, pin):
        value = activity.get(f"{name}.{pin}")
        root = clock_pin[name]["CLK"][0]
        if value is None:
            return None
        return value[0] * clock_ports[root]

    for clock, period in clock_ports.items():
        if clock not in activity:
            fail(f"activity.tcl has no activity for clock port {clock}")
        edges = activity[clock][0] * period / 2
        if abs(edges - 1) > 0.01:
            fail(f"clock {clock} runs {edges:.3f} edges per period in the activity")

    # Totals
    level_total = sum(row.total for row in rows.values())
    block_total = sum(blocks[rows[name].cell][0] for name in rows if kind[name] == "block")
    reported = figures["power_mw"] * 1e-3
    checks = [
        ("Total", level_total + block_total, reported),
        ("Internal", sum(row.internal for row in rows.values()), figures["internal_power_mw"] * 1e-3),
        ("Switching", sum(row.switching for row in rows.values()), figures["switching_power_mw"] * 1e-3),
        ("Leakage", sum(row.leakage for row in rows.values()), figures["leakage_power_mw"] * 1e-3),
    ]

    def power(name):
        return blocks[rows[name].cell][0] if kind[name] == "block" else rows[name].total

    output = Output()
    output.say(f"{level}: sign-off power by unit and kind")
    output.say()
    output.say(f"Report      {os.path.join(level_dir, 'report.json')} (verdict {report.get('verdict')})")
    output.say(f"Power run   {run['run']}, mode {run['mode']}, corner {run['corner']}, "
               f"{figures.get('workload_ns', float('nan')):.0f} ns")
    output.say(f"Clocks      " + ", ".join(f"{clock} {period * 1e9:.1f} ns" for clock, period in clock_ports.items()))
    output.say(f"Netlist     {netlist.path}")
    output.say(f"Liberty     " + ", ".join(liberty))
    for cell_name, (block_power, block_run) in blocks.items():
        output.say(f"Block       {cell_name} at {milli(block_power):.3f} mW, its own run {block_run['run']}")

    # ------------------------------------------------------------------
    # Power by unit and kind
    # ------------------------------------------------------------------

    output.title("1. Power by unit and kind (mW)")
    kinds_here = [(key, title) for key, title in KINDS if key != "block" or blocks]
    table = defaultdict(lambda: defaultdict(float))
    counts = Counter()
    for name in rows:
        if kind[name] == "other" and origin[name] == "fill":
            table["(fill)"][kind[name]] += power(name)
            continue
        table[unit[name]][kind[name]] += power(name)
        counts[unit[name]] += 1
    fill = table.pop("(fill)", {})
    fill_count = sum(1 for name in rows if origin[name] == "fill")
    tail = [SHARED, PORTS_ONLY, UNASSIGNED]
    units = sorted((name for name in table if name not in tail),
                   key=lambda name: -sum(table[name].values()))
    body = []
    for name in units + [name for name in tail if name in table]:
        values = table[name]
        body.append([name, counts[name]]
                    + [mw(values[key]) if key in values else "-" for key, _ in kinds_here]
                    + [mw(sum(values.values())), share(sum(values.values()), reported)])
    totals = defaultdict(float)
    for values in table.values():
        for key, value in values.items():
            totals[key] += value
    for key, value in fill.items():
        totals[key] += value
    body.append(["--"])
    body.append(["Total", sum(counts.values())] + [mw(totals[key]) for key, _ in kinds_here]
                + [mw(sum(totals.values())), share(sum(totals.values()), reported)])
    output.table("units", ["Unit", "Cells"] + [title for _, title in kinds_here] + ["Total", "%"], body, [
        "",
        f"A dash marks a unit with no cells of that kind. The {fill_count} fill cells are left out "
        f"of the counts, and their power is {mw(sum(fill.values()), 6)} mW.",
        "Logic without a unit in its name (synthesis numbers such as _01234_) is given to the unit "
        "of the registers, memories and ports it feeds, through other such logic and layout-added "
        "buffers.",
    ] + ([f"Each partition row is the partition at the power of its own run "
          f"({', '.join(sorted({block_run['run'] for _, block_run in blocks.values()}))}), not at this "
          f"run's activity, as the report counts it. Logic in such a row feeds that partition's inputs."]
         if blocks else []))
    fanout_total = sum(by_fanout.values())
    unnamed = [name for name in rows if origin[name] == "unnamed"]
    output.paragraph(f"Unnamed synthesis logic: {len(unnamed)} cells, {mw(sum(rows[name].total for name in unnamed))} mW, "
               f"of which {mw(fanout_total)} mW feeds a single unit.")
    output.say()
    check_rows = []
    worst = 0.0
    for label, found, expected_value in checks:
        difference = (found - expected_value) / expected_value if expected_value else 0.0
        worst = max(worst, abs(difference))
        check_rows.append([label, mw(found, 4), mw(expected_value, 4), f"{100 * difference:+.4f}"])
    output.table("check", ["Check", "Sum mW", "Report mW", "Difference %"], check_rows, [
        f"Total adds {level}'s own instances"
        + (" and each partition at its own run's power" if blocks else "")
        + f". Bound {100 * TOLERANCE:.1f}%: {'PASS' if worst <= TOLERANCE else 'FAIL'}",
    ])

    # Kinds against the report's own groups
    group_power = defaultdict(float)
    clock_listed = clock_groups.get("clock", set())
    for name in rows:
        if kind[name] in ("memory", "block"):
            group_power["macro"] += power(name)
        elif name in clock_listed:
            group_power["clock"] += power(name)
        elif kind[name] == "register":
            group_power["sequential"] += power(name)
        else:
            group_power["combinational"] += power(name)
    output.say()
    output.table("report_groups", ["Report group", "Sum mW", "Report mW"], [
        [group, mw(group_power[group], 4),
         f"{figures[f'{group}_power_mw']:.4f}" if f"{group}_power_mw" in figures else "not available: no figure"]
        for group in ("clock", "sequential", "combinational", "macro")
    ], [
        "The clock group is every cell that clocks.log lists with a clock on an output "
        f"({len(clock_listed)} cells: clock tree and clock gates).",
    ])

    # ------------------------------------------------------------------
    # Gated and ungated registers
    # ------------------------------------------------------------------

    output.title("2. Registers behind a clock gate and ungated")
    gating = defaultdict(lambda: defaultdict(float))
    gate_unit = {}
    for name in rows:
        if kind[name] == "gate":
            gate_unit[name] = unit[name]
    for name in registers:
        root, gate = clock_pin[name]["CLK"]
        side = "gated" if gate else "ungated"
        gating[unit[name]][f"{side}_count"] += 1
        gating[unit[name]][f"{side}_power"] += rows[name].total
    tree = defaultdict(float)
    tree_count = Counter()
    for name in rows:
        if kind[name] == "gate":
            gating[unit[name]]["gate_count"] += 1
            gating[unit[name]]["gate_power"] += rows[name].total
        if kind[name] == "clock":
            root, gate = clock_pin[name][cells[rows[name].cell].inputs()[0]]
            if gate:
                gating[gate_unit[gate]]["tree_power"] += rows[name].total
                tree[(root, "below")] += rows[name].total
                tree_count[(root, "below")] += 1
            else:
                tree[(root, "above")] += rows[name].total
                tree_count[(root, "above")] += 1
    body = []
    for name in sorted(gating, key=lambda name: -(gating[name]["gated_power"] + gating[name]["ungated_power"])):
        values = gating[name]
        body.append([name, int(values["gated_count"]), mw(values["gated_power"]),
                     int(values["ungated_count"]), mw(values["ungated_power"]),
                     int(values["gate_count"]), mw(values["gate_power"]), mw(values["tree_power"])])
    sums = defaultdict(float)
    for values in gating.values():
        for key, value in values.items():
            sums[key] += value
    body.append(["--"])
    body.append(["Total", int(sums["gated_count"]), mw(sums["gated_power"]), int(sums["ungated_count"]),
                 mw(sums["ungated_power"]), int(sums["gate_count"]), mw(sums["gate_power"]),
                 mw(sums["tree_power"])])
    output.table("gating", ["Unit", "Gated", "Gated mW", "Ungated", "Ungated mW", "Gates", "Gates mW",
                            "Tree below mW"], body, [
        "",
        "Each register's clock pin is traced back through buffers and inverters to a clock gate's "
        "output (gated) or to the clock port (ungated). Tree below is the clock tree between the "
        "unit's gates and their registers.",
    ] + (["The partitions' registers and gates lie inside their macros and are in the partition's "
          "own breakdown."] if blocks else []))
    output.say()
    body = []
    for clock in clock_ports:
        for side in ("above", "below"):
            body.append([f"{clock} {side} the gates", tree_count[(clock, side)], mw(tree[(clock, side)])])
    others = [name for name in rows if kind[name] in ("memory", "block")]
    output.table("tree", ["Clock tree", "Cells", "mW"], body)
    if others:
        output.say()
        output.table("macro_clocks", ["Macro clock pin", "Root", "Gated", "Edges per cycle"], [
            [f"{name}.{pin}", root, gate or "no",
             rate(clocked(name, pin)) if clocked(name, pin) is not None else "not available: no activity"]
            for name in sorted(others) for pin, (root, gate) in sorted(clock_pin[name].items())])

    # ------------------------------------------------------------------
    # Register groups
    # ------------------------------------------------------------------

    output.title("3. Register groups and their load rates")
    if blocks:
        output.paragraph(f"Registers of the partitions: not available: this run ({run['run']}) records no "
                         "activity inside them.")
    elif run["run"] != "test=workload":
        output.paragraph(f"Load rate in the block's workload: not available: the block's run holds {level} as a "
                   f"macro and records no activity inside it. The rates below are from {level}'s own run "
                   f"({run['run']}), on which its power is signed off.")
    output.say()

    groups = defaultdict(list)
    for name in registers:
        groups[group_name(name)].append(name)
    register_total = sum(rows[name].total for name in registers)

    def mean(values):
        return rate(sum(values) / len(values)) if None not in values else "not available: no activity"

    def still(name):
        return all(toggles(name, pin) == 0 for pin in ("D", "Q", "SCD"))

    body = []
    ranked = sorted(groups.items(), key=lambda item: -sum(rows[member].total for member in item[1]))
    for name, members in ranked[:arguments.groups]:
        group_power_value = sum(rows[member].total for member in members)
        static = [member for member in members if still(member)]
        body.append([
            name, len(members), sum(1 for member in members if clock_pin[member]["CLK"][1]),
            mw(group_power_value), share(group_power_value, register_total),
            mean([clocked(member) for member in members]),
            mean([toggles(member, "D") for member in members]),
            mean([toggles(member, "Q") for member in members]),
            len(static), mw(sum(rows[member].total for member in static)),
        ])
    static = [name for name in registers if still(name)]
    static_power = sum(rows[name].total for name in static)
    output.table("groups", ["Register group", "Regs", "Gated", "mW", "% of reg mW", "Clock edges/cycle",
                            "D toggles/cycle", "Q toggles/cycle", "Static", "Static mW"], body, [
        "",
        f"The {min(arguments.groups, len(groups))} largest of {len(groups)} groups, {len(registers)} registers, "
        f"{mw(register_total)} mW. Bit and generate indices are folded into one group.",
        "Clock edges/cycle is the mean rate of rising edges at the registers' clock pins per cycle "
        "of their clock port. For a gated register it is the rate at which its gate opens, an upper "
        "bound on its load rate. An ungated register is clocked every cycle.",
        "Q toggles/cycle is the mean rate of output changes per cycle, a lower bound on the load "
        "rate because a load of an equal value changes nothing. D toggles/cycle counts changes at "
        "the data pin, loaded or not.",
        "Load rate of an ungated register: not available: its load enable sits in its data logic "
        "and is not named in the netlist.",
        "Static registers saw no change on D, Q or scan data in the run, so their power is that of "
        "the clock and reset pins alone.",
        f"All registers of {level}: {len(static)} static at {mw(static_power)} mW, "
        f"{len(registers) - len(static)} with moving data at {mw(register_total - static_power)} mW.",
    ])

    # ------------------------------------------------------------------
    # Memories
    # ------------------------------------------------------------------

    output.title("4. SRAM instances and port enables")
    memories = sorted(name for name in rows if kind[name] == "memory")
    if not memories:
        output.say("No SRAM instances at this level.")

    def source_net(net):
        """The net behind a chain of buffers; inverters end the chain."""
        while True:
            source = netlist.driver.get(net)
            if source is None or source[0] == "port" or follower[source[0]] != "buffer":
                return net
            net = netlist.pins[source[0]][cells[rows[source[0]].cell].inputs()[0]]

    body = []
    for name in memories:
        row = rows[name]
        body.append([name, row.cell.replace("RM_IHPSG13_", ""), mw(row.internal), mw(row.switching),
                     mw(row.leakage, 4), mw(row.total), share(row.total, reported)])
    if memories:
        output.table("memories", ["SRAM instance", "Cell", "Internal", "Switching", "Leakage", "Total mW", "%"], body)
        output.say()
    body = []
    for name in memories:
        ports = sorted({pin.split("_", 1)[0] for pin in netlist.pins[name] if re.fullmatch(r"[A-Z]_MEN", pin)})
        for port in ports:
            values = {}
            constant = {}
            for signal in ("MEN", "REN", "WEN"):
                pin = f"{port}_{signal}"
                constant[signal] = pin not in netlist.pins[name]
                values[signal] = activity.get(f"{name}.{pin}")
            if values["MEN"] is None and not constant["MEN"]:
                body.append([f"{name} {port}", "not available: no activity on the enable"] + [""] * 4)
                continue
            enable = 0.0 if constant["MEN"] else values["MEN"][1]
            read = 0.0 if constant["REN"] or values["REN"] is None else values["REN"][1]
            write = 0.0 if constant["WEN"] or values["WEN"] is None else values["WEN"][1]
            nets = {signal: None if constant[signal] else source_net(netlist.pins[name][f"{port}_{signal}"])
                    for signal in ("MEN", "REN", "WEN")}
            if not enable:
                idle_note = "enable never active"
            elif nets["MEN"] in (nets["REN"], nets["WEN"]) and (constant["REN"] or constant["WEN"]
                                                               or read == 0 or write == 0):
                idle_note = "none: enable is the access net"
            else:
                low = max(0.0, enable - read - write)
                idle_note = (f"at least {rate(low)} of cycles; the joint rate of enable and access "
                             "is not in the activity")
            body.append([f"{name} {port}", rate(enable), rate(read), rate(write),
                         rate(clocked(name, f"{port}_CLK")) if f"{port}_CLK" in clock_pin[name] else "no clock",
                         idle_note])
    if memories:
        output.table("ports", ["SRAM port", "MEN", "REN", "WEN", "Clock edges/cycle", "Enabled without access"],
                     body, [
            "",
            "MEN, REN and WEN are the static probabilities of the port's memory, read and write "
            "enables in the run. The activity comes from a zero-delay simulation, so they are the "
            "fractions of clock cycles in which each enable is asserted. An access is a cycle with "
            "MEN and REN or WEN asserted.",
            "Whether an access was needed (a read whose data is used, a write that is read later) "
            "can't be told from these files.",
        ])

    # ------------------------------------------------------------------
    # Layout-added buffers
    # ------------------------------------------------------------------

    output.title("5. Layout-added buffers and inverters")
    categories = defaultdict(list)
    for name in rows:
        if origin[name] == "clock":
            root, gate = clock_pin[name][cells[rows[name].cell].inputs()[0]]
            categories[f"Clock tree, {root}, {'below' if gate else 'above'} gates"].append(name)
        elif origin[name] == "repair":
            categories["Repair, " + re.sub(r"\d+$", "", name)].append(name)
        elif origin[name] == "port":
            categories["Port, " + ("input" if name.startswith(("input", "scan_in")) else "output")].append(name)
        elif origin[name] == "hold":
            categories["Hold"].append(name)
        elif origin[name] == "remap":
            categories["Logic rebuilt by repair (gates)"].append(name)
        elif origin[name] == "antenna":
            categories["Antenna diodes"].append(name)
    order = sorted(categories, key=lambda label: (
        ["Clock", "Repair", "Port", "Hold", "Logic", "Antenna"].index(label.split(",")[0].split()[0]), label))
    body = []
    sums = Counter()
    for label in order:
        members = categories[label]
        style = Counter()
        for name in members:
            if "dlygate" in rows[name].cell:
                style["delay"] += 1
            else:
                style[follower[name] or "gate"] += 1
        total = sum(rows[name].total for name in members)
        body.append([label, len(members), style["buffer"], style["inverter"], style["delay"],
                     mw(total), share(total, reported)])
        for key, value in (("cells", len(members)), ("buffer", style["buffer"]), ("inverter", style["inverter"]),
                           ("delay", style["delay"])):
            sums[key] += value
        sums["power"] += total
    body.append(["--"])
    body.append(["Total", sums["cells"], sums["buffer"], sums["inverter"], sums["delay"],
                 mw(sums["power"]), share(sums["power"], reported)])
    output.table("layout", ["Layout-added cells", "Cells", "Buffers", "Inverters", "Delay cells", "mW", "%"], body, [
        "",
        "Kinds follow the cell names the layout gives them (clkbuf_, _clock, rebuffer, fanout, "
        "max_cap, max_length, load_slew, wire, split, input, output, scan buffers, hold, remap, "
        "ANTENNA).",
    ])

    # ------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------

    os.makedirs(arguments.out, exist_ok=True)
    text = "\n".join(output.lines) + "\n"
    with open(os.path.join(arguments.out, f"{level}_power.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(arguments.out, f"{level}_power.tsv"), "w") as handle:
        handle.write("table\trow\tcolumn\tvalue\n")
        for record in output.records:
            handle.write("\t".join(str(value) for value in record) + "\n")
    sys.stdout.write(text)
    if worst > TOLERANCE:
        fail(f"{level}: sums differ from the report by {100 * worst:.3f}%, more than {100 * TOLERANCE:.1f}%")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown.py: {failure}", file=sys.stderr)
        sys.exit(1)
