#!/usr/bin/env python3
# ==========================================================================
# scan_flush.py
# Scan chain tracing and link cutting on netlists
# ==========================================================================

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf\w*")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv\w*")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign",
            "supply0", "supply1", "tri", "reg"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


# --------------------------------------------------------------------------
# Netlist reading
# --------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def bits(expression, widths):
    """Expand a connection into single bits, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:-1]):
            result.extend(bits(part, widths))
        return result
    if expression.startswith("\\"):
        return [net_name(expression)]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{i}]" for i in range(high, low + step, step)]
    match = re.fullmatch(r"\d*'[bB]([01xXzZ_]+)", expression)
    if match:
        return ["1'b" + digit for digit in match.group(1).replace("_", "")]
    name = net_name(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\bsg13g2_(?:fill|decap|antenna)\w*\s+\S+\s*\([^;]*;", "", text)
    modules = {}
    module = None
    for statement in split_statements(text):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
            if not statement:
                continue
        word = re.match(NAME, statement)
        if not word:
            continue
        keyword = word.group(0)
        if keyword == "module":
            name = re.match(r"module\s+(" + NAME + ")", statement).group(1)
            module = Module(net_name(name))
            modules[module.name] = module
        elif keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            for name in split_top(match.group(3)):
                name = net_name(name)
                if match.group(1) is not None:
                    module.widths[name] = (int(match.group(1)), int(match.group(2)))
                if keyword != "wire":
                    module.ports[name] = keyword
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            for target, source in zip(bits(left, module.widths), bits(right, module.widths)):
                module.aliases[target] = source
        elif keyword not in KEYWORDS and module is not None:
            match = re.match(r"(" + NAME + r")\s+(?:#\s*\(.*?\)\s*)?(" + NAME + r")\s*\((.*)\)\s*$",
                             statement, re.S)
            if not match:
                continue
            pins = {}
            for connection in split_top(match.group(3)):
                pin = re.match(r"\s*\.\s*(" + NAME + r")\s*\((.*)\)\s*$", connection, re.S)
                if pin:
                    pins[net_name(pin.group(1))] = pin.group(2).strip()
            module.instances.append((net_name(match.group(1)), net_name(match.group(2)), pins))
    return modules


def split_statements(text):
    statements, start, index = [], 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(text[start:index])
            start = index + 1
        elif text.startswith("endmodule", index) and (index == 0 or text[index - 1].isspace()):
            statements.append(text[start:index])
            start = index
            index += len("endmodule")
            statements.append(text[start:index])
            start = index
            continue
        index += 1
    statements.append(text[start:])
    return statements


# --------------------------------------------------------------------------
# Chain tracing
# --------------------------------------------------------------------------

def trace_module(module, chains_of, port_width):
    """Follow each scan output back through Q to SCD until a scan input."""
    drivers = {}
    module.spares = 0
    for cell, name, pins in module.instances:
        if SCAN_FLOP.fullmatch(cell) and is_spare(name):
            module.spares += 1
        elif SCAN_FLOP.fullmatch(cell):
            drivers[net_name(pins["Q"])] = ("flop", name, pins)
        elif BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell):
            output = pins.get("X", pins.get("Y"))
            if output is not None:
                kind = "inverter" if INVERTER.fullmatch(cell) else "buffer"
                drivers[net_name(output)] = (kind, name, pins)
        elif cell in chains_of:
            out_bits = bits(pins.get("scan_out", ""), module.widths)
            width = len(out_bits)
            for position, net in enumerate(out_bits):
                drivers[net] = ("block", name, (cell, pins, width - 1 - position))

    # Scan enable of every flop, through buffers and inverter pairs
    unreached = 0
    for kind, name, pins in list(drivers.values()):
        if kind != "flop":
            continue
        net, inverted = net_name(pins["SCE"]), 0
        for _ in range(64):
            net = module.aliases.get(net, net)
            if net == "scan_en" or drivers.get(net, ("",))[0] not in ("buffer", "inverter"):
                break
            inverted ^= drivers[net][0] == "inverter"
            net = net_name(drivers[net][2]["A"])
        if net != "scan_en" or inverted:
            unreached += 1
            if unreached <= 3:
                print(f"{name}: SCE is not driven from scan_en ({net})")
    module.unreached = unreached

    chains = []
    for index in range(port_width):
        net = f"scan_out[{index}]"
        length, inversions, flops, seen = 0, 0, [], set()
        while True:
            net = module.aliases.get(net, net)
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match:
                chains.append({"out": index, "in": int(match.group(1)), "length": length,
                               "invert": inversions % 2, "first": flops[-1] if flops else "",
                               "middle": flops[len(flops) // 2] if flops else ""})
                break
            if net in seen or net not in drivers:
                chains.append({"out": index, "in": None, "length": length,
                               "invert": inversions % 2, "broken": net})
                break
            seen.add(net)
            kind, name, pins = drivers[net]
            if kind == "flop":
                length += 1
                flops.append(name)
                net = net_name(pins["SCD"])
            elif kind == "block":
                cell, block_pins, position = pins
                inner = chains_of[cell][position]
                if inner.get("in") is None:
                    chains.append({"out": index, "in": None, "length": length,
                                   "invert": inversions % 2, "broken": f"{name}/{inner['broken']}"})
                    break
                length += inner["length"]
                inversions += inner["invert"]
                flops.append(f"{name}/{inner['first']}")
                in_bits = bits(block_pins["scan_in"], module.widths)
                net = in_bits[len(in_bits) - 1 - inner["in"]]
            else:
                if kind == "inverter":
                    inversions += 1
                net = net_name(pins["A"])
    return chains


def is_spare(name):
    """Spare flip-flops of the layout's clusters, off every chain by plan."""
    return name.lstrip("\\").startswith("spare_")


def count_flops(module):
    return sum(1 for cell, name, _ in module.instances
               if SCAN_FLOP.fullmatch(cell) and not is_spare(name))


def command_trace(arguments):
    modules = {}
    for path in arguments.netlist:
        modules.update(read_netlist(path))
    chains_of = {}
    if arguments.block:
        block = modules[arguments.block]
        chains_of[arguments.block] = trace_module(block, {}, block_width(block))
    top = modules[arguments.top]
    chains = trace_module(top, chains_of, block_width(top))

    flops = count_flops(top) + sum(
        count_flops(modules[cell]) for cell, _, _ in top.instances if cell in chains_of)
    result = {"top": arguments.top, "chains": chains, "flops": flops}
    with open(arguments.json, "w") as handle:
        json.dump(result, handle, indent=1)
    write_include(arguments.include, chains)

    problems = 0
    for chain in chains:
        if chain.get("in") is None:
            state = f"broken at {chain['broken']}"
        elif chain["in"] != chain["out"]:
            state = f"starts at scan_in[{chain['in']}]"
        elif chain["length"] == 0:
            state = "no flops"
        else:
            state = "ok"
        problems += state != "ok"
        print(f"chain {chain['out']:2d}  length {chain['length']:5d}  "
              f"invert {chain['invert']}  {state}")
    stitched = sum(chain["length"] for chain in chains)
    print(f"scan flops {flops}, in chains {stitched}")
    if stitched != flops:
        problems += 1
    for module in [top] + [modules[name] for name in chains_of]:
        print(f"{module.name}: {module.unreached} flops without scan_en on SCE")
        print(f"{module.name}: {module.spares} spare flops, on no chain")
        problems += module.unreached
    return 1 if problems else 0


def block_width(module):
    high, low = module.widths.get("scan_out", (0, 0))
    return abs(high - low) + 1


def write_include(path, chains):
    lengths = ", ".join(str(chain["length"]) for chain in reversed(chains))
    inverts = ", ".join(str(chain["invert"]) for chain in reversed(chains))
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS-1:0] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERT [CHAINS-1:0] = '{{{inverts}}};\n")


# --------------------------------------------------------------------------
# Link cutting
# --------------------------------------------------------------------------

def command_cut(arguments):
    """Tie the scan data pin of the flop in the middle of a chain to 0."""
    with open(arguments.json) as handle:
        chain = json.load(handle)["chains"][arguments.chain]
    target = chain.get("middle", "")
    if not target or "/" in target:
        print(f"no flop of this netlist in the middle of chain {arguments.chain}", file=sys.stderr)
        return 1
    with open(arguments.netlist) as handle:
        text = handle.read()
    escaped = re.escape(target) + (r"\s" if target.startswith("\\") else r"\b")
    start = re.search(r"\s" + escaped + r"\s*\(", text)
    if not start:
        print(f"flop {target} not found", file=sys.stderr)
        return 1
    end = text.index(";", start.end())
    instance = text[start.start():end]
    cut = re.sub(r"\.SCD\((.*?)\)(\s*[,)])", r".SCD(1'b0)\2", instance, count=1, flags=re.S)
    if cut == instance:
        print(f"no SCD pin on {target}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text[:start.start()] + cut + text[end:])
    print(f"cut SCD of {target} on chain {arguments.chain}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--block")
    trace.add_argument("--json", required=True)
    trace.add_argument("--include", required=True)
    trace.add_argument("netlist", nargs="+")

    cut = commands.add_parser("cut")
    cut.add_argument("--json", required=True)
    cut.add_argument("--chain", type=int, default=0)
    cut.add_argument("--output", required=True)
    cut.add_argument("netlist")

    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    return command_cut(arguments)


if __name__ == "__main__":
    sys.exit(main())
