#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_paths.py : structural proof of the func mode's scan exceptions
# ----------------------------------------------------------------------------
"""Trace the scan ports of a layout netlist through its buffers.

Every scan_in port must reach only the SI pin of a chain's first flop (or a
partition's scan_in pin), every scan flop's SE pin must follow scan_en, and
every scan_out port must come only from a chain's last QN (or a partition's
scan_out pin). With scan_en at 0 the kit's scan flop takes D, so no register
captures scan_in and scan_out carries only a chain end's state.
"""

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import PLATFORM, read_chains  # noqa: E402

LIBERTY = sorted(path for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
                 for path in glob.glob(os.path.join(PLATFORM, "lib", "NLDM",
                                                    f"asap7sc7p5t_{family}_*VT_TT_nldm_*.lib*"))) + \
          sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "fakeram*.lib")))
CELL_LEF = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef")))


def fail(message):
    print(f"scan_paths: FAIL {message}")
    sys.exit(1)


def say(message):
    print(f"scan_paths: {message}")


# ============================================================================
# Cell functions
# ============================================================================
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    """Liberty Boolean expression as a function of a dict of pin values."""
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text.strip()):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("constant", int(constant)))
        elif symbol.strip():
            tokens.append(("symbol", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [conjunction()]
        while peek() in (("symbol", "+"), ("symbol", "|")):
            take()
            terms.append(conjunction())
        return lambda values: any(term(values) for term in terms)

    def conjunction():
        terms = [exclusive()]
        while True:
            kind, value = peek()
            if (kind, value) in (("symbol", "*"), ("symbol", "&")):
                take()
            elif not (kind in ("name", "constant") or value in ("(", "!")):
                break
            terms.append(exclusive())
        return lambda values: all(term(values) for term in terms)

    def exclusive():
        terms = [unary()]
        while peek() == ("symbol", "^"):
            take()
            terms.append(unary())
        return lambda values: sum(term(values) for term in terms) % 2 == 1

    def unary():
        if peek() == ("symbol", "!"):
            take()
            inner = unary()
            return lambda values: not inner(values)
        term = primary()
        while peek() == ("symbol", "'"):
            take()
            term = (lambda inner: lambda values: not inner(values))(term)
        return term

    def primary():
        kind, value = take() if position < len(tokens) else (None, None)
        if kind == "name":
            return lambda values: bool(values[value])
        if kind == "constant":
            return lambda values: bool(value)
        if (kind, value) == ("symbol", "("):
            inner = either()
            if take() != ("symbol", ")"):
                raise ValueError(text)
            return inner
        raise ValueError(text)

    result = either()
    if position != len(tokens):
        raise ValueError(text)
    return result


def depends_on(function, pin, others, fixed):
    """True when some values of the other pins make the pin observable."""
    count = len(others)
    for bits in range(1 << count):
        values = dict(fixed)
        values.update({other: (bits >> k) & 1 for k, other in enumerate(others)})
        values[pin] = 0
        low = function(values)
        values[pin] = 1
        if function(values) != low:
            return True
    return False


# ============================================================================
# Cell library
# ============================================================================
LIBERTY_ITEM = re.compile(
    r"^\s*(?:(cell|pin|pg_pin|bus|ff|latch|statetable|test_cell)\s*\(\s*\"?([^\")]*)\"?\s*\)"
    r"|(direction|function|next_state|clocked_on)\s*:\s*\"?([^\";]*)\"?)", re.M)


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    cell = None
    pin = None
    group = None
    for match in LIBERTY_ITEM.finditer(text):
        keyword, name, attribute, value = match.groups()
        if keyword == "cell":
            if name in cells:
                cell = None
                continue
            cell = cells[name] = {"pins": {}, "functions": {}, "sequential": [], "buses": set(), "source": path}
            pin = group = None
        elif cell is None:
            continue
        elif keyword == "test_cell":
            fail(f"{path}: {match.group(0).strip()} is not read by this check")
        elif keyword in ("pin", "bus"):
            pin = name.split("[")[0]
            group = keyword
            if keyword == "bus" or "[" in name:
                cell["buses"].add(pin)
        elif keyword == "pg_pin":
            pin = None
            group = keyword
        elif keyword in ("ff", "latch", "statetable"):
            cell["sequential"].append({"kind": keyword, "state": [word.strip() for word in name.split(",")]})
            group = keyword
        elif attribute == "direction" and pin and group in ("pin", "bus"):
            cell["pins"][pin] = value.strip()
        elif attribute == "function" and pin and group in ("pin", "bus"):
            cell["functions"][pin] = value.strip()
        elif attribute in ("next_state", "clocked_on") and group in ("ff", "latch"):
            cell["sequential"][-1][attribute] = value.strip()


def read_lef(path, cells, kind):
    with open(path) as file:
        text = file.read()
    for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        if macro in cells:
            continue
        pins = {}
        buses = set()
        widths = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
            use = re.search(r"\bUSE\s+(\w+)", pin_body)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
            pins.setdefault(pin.split("[")[0], direction.group(1).lower() if direction else "inout")
            if "[" in pin:
                buses.add(pin.split("[")[0])
                widths[pin.split("[")[0]] = widths.get(pin.split("[")[0], 0) + 1
        if kind == "physical" and pins:
            continue
        cells[macro] = {"pins": pins, "functions": {}, "sequential": [], "buses": buses, "widths": widths,
                        "source": path, "kind": kind}


def classify(name, cell):
    """Buffer, inverter, scan flop, sequential or logic, from the Liberty."""
    if "kind" in cell:
        return
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    cell["kind"] = "logic"
    try:
        if cell["sequential"]:
            cell["kind"] = "sequential"
            registers = [group for group in cell["sequential"] if group["kind"] == "ff"]
            if len(cell["sequential"]) == 1 and registers and {"D", "SE", "SI"} <= set(inputs) and \
               len(outputs) == 1:
                next_state = parse_function(registers[0]["next_state"])
                # SE low: the state follows D and never SI. SE high: SI only.
                functional = depends_on(next_state, "D", ["SI"], {"SE": 0}) and \
                    not depends_on(next_state, "SI", ["D"], {"SE": 0})
                shifting = depends_on(next_state, "SI", ["D"], {"SE": 1}) and \
                    not depends_on(next_state, "D", ["SI"], {"SE": 1})
                observed = {name for name, _, _ in FUNCTION_TOKEN.findall(cell["functions"][outputs[0]]) if name}
                if functional and shifting and observed <= set(registers[0]["state"]):
                    cell["kind"] = "scan_flop"
                    cell["output"] = outputs[0]
        elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell["functions"]:
            function = parse_function(cell["functions"][outputs[0]])
            low = function({inputs[0]: 0})
            high = function({inputs[0]: 1})
            if (low, high) in ((False, True), (True, False)):
                cell["kind"] = "buffer" if high else "inverter"
                cell["input"] = inputs[0]
                cell["output"] = outputs[0]
    except (KeyError, ValueError):
        fail(f"cannot evaluate the function of {name} in {cell['source']}")


def read_library(liberty_paths, macro_lefs):
    cells = {}
    for path in liberty_paths:
        if not os.path.exists(path):
            fail(f"no Liberty file {path}")
        read_liberty(path, cells)
    for path in macro_lefs:
        if not os.path.exists(path):
            fail(f"no macro LEF {path}")
        read_lef(path, cells, "macro")
    for path in CELL_LEF:
        read_lef(path, cells, "physical")
    return cells


# ============================================================================
# Netlist
# ============================================================================
VERILOG_TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+)
  | (?P<newline>\n)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: unparsed text '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind in ("newline", "comment"):
            line += value.count("\n")
        elif kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind != "space":
            tokens.append((kind, value, line))
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []


def parse_netlist(path, top):
    if not os.path.exists(path):
        fail(f"no netlist {path}")
    with open(path) as file:
        tokens = tokenize(file.read(), path)
    position = 0
    modules = {}

    def take(expected=None):
        nonlocal position
        kind, value, line = tokens[position]
        if expected is not None and value != expected and kind != expected:
            fail(f"{path}:{line}: unparsed statement, found '{value}' where '{expected}' was expected")
        position += 1
        return value

    def peek():
        return tokens[position][1]

    def line():
        return tokens[position][2]

    def bits(module, name):
        if name not in module.ranges:
            return [name]
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(module):
        """A connection as a list of net bits, constants as 1'b0 and 1'b1."""
        if peek() == "{":
            take("{")
            result = []
            while True:
                if peek() in (",", "}"):
                    result.append(None)
                else:
                    result += expression(module)
                if take() == "}":
                    return result
        kind, value, where = tokens[position]
        if kind == "number":
            take()
            if value not in ("1'b0", "1'b1"):
                fail(f"{path}:{where}: unparsed constant {value}")
            return [value]
        name = take("name")
        if peek() != "[":
            return bits(module, name)
        take("[")
        msb = int(take("number"))
        if peek() == ":":
            take(":")
            lsb = int(take("number"))
            take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        take("]")
        return [f"{name}[{msb}]"]

    def declared_range():
        if peek() != "[":
            return None
        take("[")
        msb = int(take("number"))
        take(":")
        lsb = int(take("number"))
        take("]")
        return msb, lsb

    while tokens[position][0] != "end":
        take("module")
        module = Module(take("name"))
        modules[module.name] = module
        take("(")
        while peek() != ")":
            take("name")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        while peek() != "endmodule":
            keyword = peek()
            where = line()
            if keyword in ("input", "output", "inout", "wire"):
                take()
                span = declared_range()
                while True:
                    name = take("name")
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                take()
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                if len(target) != len(source):
                    fail(f"{path}:{where}: assign of {len(source)} bits to {len(target)}")
                module.assigns += [(t, s, where) for t, s in zip(target, source)]
            elif tokens[position][0] == "name":
                cell = take()
                instance = take("name")
                connections = {}
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take("name")
                    take("(")
                    connections[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                if instance in module.instances:
                    fail(f"{path}:{where}: instance {instance} appears twice")
                module.instances[instance] = (cell, connections, where)
            else:
                fail(f"{path}:{where}: unparsed statement beginning '{keyword}'")
        take("endmodule")

    if top is None and len(modules) == 1:
        top = next(iter(modules))
    if top not in modules:
        fail(f"no module {top} in {path}")
    module = modules[top]
    for name in module.ports:
        module.ports[name] = (module.ports[name], bits(module, name))
    return module


# ============================================================================
# Connectivity
# ============================================================================
class Graph:
    """Drivers and loads of every net bit. A pin is (instance, pin, cell)."""

    def __init__(self, module, cells):
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        self.instances = {}
        for port, (direction, port_bits) in module.ports.items():
            for bit in port_bits:
                if direction in ("input", "inout"):
                    self.drivers.setdefault(bit, []).append((None, bit, "port"))
                if direction in ("output", "inout"):
                    self.loads.setdefault(bit, []).append((None, bit, "port"))
        for target, source, where in module.assigns:
            if target is None or source is None:
                fail(f"line {where}: assign with an empty bit")
            name = f"assign@{where}:{target}"
            self.instances[name] = ("assign", {"A": source, "Y": target})
            self.loads.setdefault(source, []).append((name, "A", "assign"))
            self.drivers.setdefault(target, []).append((name, "Y", "assign"))
        for instance, (cell_name, connections, where) in module.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                fail(f"line {where}: unknown cell {cell_name} (instance {instance})")
            classify(cell_name, cell)
            if cell["kind"] == "physical" and connections:
                fail(f"line {where}: physical cell {cell_name} (instance {instance}) has connections")
            pins = {}
            for pin, nets in connections.items():
                direction = cell["pins"].get(pin.split("[")[0] if pin.endswith("]") else pin)
                if direction is None:
                    fail(f"line {where}: {cell_name} has no pin {pin} (instance {instance})")
                if pin in cell.get("widths", {}) and len(nets) != cell["widths"][pin]:
                    fail(f"line {where}: {len(nets)} bits on {instance}/{pin}, "
                         f"which has {cell['widths'][pin]} in {cell['source']}")
                if pin not in cell["buses"] and len(nets) > 1:
                    fail(f"line {where}: {len(nets)} bits on {instance}/{pin}, which has one")
                if len(nets) == 1 and pin not in cell["buses"]:
                    named = [(pin, nets[0])]
                else:
                    named = [(f"{pin}[{len(nets) - 1 - k}]", net) for k, net in enumerate(nets)]
                for pin_bit, net in named:
                    if net is None:
                        continue
                    pins[pin_bit] = net
                    if direction in ("input", "inout"):
                        self.loads.setdefault(net, []).append((instance, pin_bit, cell_name))
                    if direction in ("output", "inout"):
                        self.drivers.setdefault(net, []).append((instance, pin_bit, cell_name))
            self.instances[instance] = (cell_name, pins)

    def kind(self, cell_name):
        if cell_name == "assign":
            return "buffer"
        if cell_name in ("port", "constant"):
            return cell_name
        return self.cells[cell_name]["kind"]

    def input_pin(self, cell_name):
        return "A" if cell_name == "assign" else self.cells[cell_name]["input"]

    def output_pin(self, cell_name):
        return "Y" if cell_name == "assign" else self.cells[cell_name]["output"]

    def through(self, instance, cell_name):
        """Input and output nets of a buffer or inverter."""
        pins = self.instances[instance][1]
        if cell_name == "assign":
            return pins["A"], pins["Y"]
        cell = self.cells[cell_name]
        return pins.get(cell["input"]), pins.get(cell["output"])

    def driver(self, net):
        if net in ("1'b0", "1'b1"):
            return None, net, "constant"
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            names = ", ".join(pin_name(*driver) for driver in drivers)
            fail(f"net {net} has {len(drivers)} drivers{': ' + names if names else ''}")
        return drivers[0]


def pin_name(instance, pin, cell_name):
    if cell_name == "port":
        return f"port {pin}"
    if cell_name == "constant":
        return f"constant {pin}"
    return f"{instance}/{pin} ({cell_name})"


# ============================================================================
# Proof
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default="build/csu_partition/5_1_scan.v")
    parser.add_argument("--chains", default="build/csu_partition/5_1_scan.chains")
    parser.add_argument("--top", help="module to check; default the netlist's only module")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF of a partition whose own scan pins are proved by its own run")
    parser.add_argument("--liberty", action="append", help="Liberty files; default the kit's typical ones")
    parser.add_argument("--scan-en", default="scan_en")
    arguments = parser.parse_args()

    # Inputs
    if not os.path.exists(arguments.chains):
        fail(f"no chain list {arguments.chains}")
    try:
        chains = read_chains(arguments.chains)
    except (SystemExit, IndexError, ValueError):
        fail(f"unparsed chain list {arguments.chains}")
    with open(arguments.chains) as file:
        headers = [line.split() for line in file if line.startswith("chain ")]
    for chain, words in zip(chains, headers):
        chain["scan_in"] = words[3] if len(words) > 3 else f"scan_in[{chain['index']}]"
        chain["scan_out"] = words[4] if len(words) > 4 else f"scan_out[{chain['index']}]"
        chain["flops"] = [flop.replace("\\", "") for flop in chain["flops"]]
    chain_by_in = {chain["scan_in"]: chain for chain in chains}
    chain_by_out = {chain["scan_out"]: chain for chain in chains}

    module = parse_netlist(arguments.netlist, arguments.top)
    port_bits = {bit for _, bits in module.ports.values() for bit in bits}
    for chain in chains:
        for port in (chain["scan_in"], chain["scan_out"]):
            if port not in port_bits:
                fail(f"chain {chain['index']} names {port}, which is no port of the netlist")

    cells = read_library(arguments.liberty or LIBERTY, arguments.macro_lef)
    macros = {name for name, cell in cells.items() if cell.get("kind") == "macro"}
    graph = Graph(module, cells)
    scan_flops = sorted(name for name, (cell, _) in graph.instances.items()
                        if cell != "assign" and cells[cell]["kind"] == "scan_flop")
    partitions = sorted(name for name, (cell, _) in graph.instances.items() if cell in macros)
    for chain in chains:
        for flop in chain["flops"]:
            if flop not in graph.instances or graph.instances[flop][0] == "assign" or \
               cells[graph.instances[flop][0]]["kind"] != "scan_flop":
                fail(f"chain {chain['index']} lists {flop}, which is no scan flop of the netlist")
    scan_cells = sorted({graph.instances[name][0] for name in scan_flops})
    say(f"{arguments.netlist}: {len(graph.instances)} instances, {len(scan_flops)} scan flops "
        f"({', '.join(scan_cells)}), {len(partitions)} partitions, {len(chains)} chains listed")

    # scan_in to chain heads only
    ports_in = [bit for _, (direction, port_bits) in sorted(module.ports.items())
                for bit in port_bits if direction == "input" and fnmatch.fnmatchcase(bit, "scan_in*")]
    if not ports_in:
        fail("no scan_in port")
    path_buffers = set()
    heads = []
    partition_inputs = []
    for port in ports_in:
        endpoints = []
        queue = [(port, [])]
        seen = set()
        while queue:
            net, route = queue.pop(0)
            if net in seen:
                fail(f"{port} reaches a loop at net {net}")
            seen.add(net)
            graph.driver(net)
            for instance, pin, cell_name in graph.loads.get(net, []):
                kind = graph.kind(cell_name)
                via = f" through {', '.join(route)}" if route else ""
                if kind in ("buffer", "inverter") and pin == graph.input_pin(cell_name):
                    path_buffers.add(instance)
                    _, output = graph.through(instance, cell_name)
                    if output is not None:
                        queue.append((output, route + [instance]))
                elif kind == "scan_flop" and pin == "SI":
                    endpoints.append((instance, pin, cell_name, via))
                elif kind == "macro" and pin.split("[")[0] == "scan_in":
                    endpoints.append((instance, pin, cell_name, via))
                else:
                    fail(f"{port} reaches {pin_name(instance, pin, cell_name)}{via}")
        if not endpoints:
            fail(f"{port} reaches no scan input")
        if len(endpoints) > 1:
            fail(f"{port} reaches {len(endpoints)} scan inputs: "
                 f"{', '.join(pin_name(*endpoint[:3]) for endpoint in endpoints)}")
        instance, pin, cell_name, via = endpoints[0]
        chain = chain_by_in.get(port)
        if chain and instance != chain["flops"][0]:
            fail(f"{port} reaches {pin_name(instance, pin, cell_name)}{via}, "
                 f"but chain {chain['index']} begins at {chain['flops'][0]}")
        if not chain and graph.kind(cell_name) != "macro":
            fail(f"{port} reaches {pin_name(instance, pin, cell_name)}{via}, and no chain begins at {port}")
        if graph.kind(cell_name) == "macro":
            partition_inputs.append((instance, pin))
        else:
            heads.append(instance)
    say(f"scan_in: {len(ports_in)} ports reach {len(heads)} SI pins of chain heads and "
        f"{len(partition_inputs)} partition scan_in pins through {len(path_buffers)} buffers and inverters, "
        f"and nothing else")

    # SE pins follow scan_en
    enable_buffers = set()

    def follow_scan_en(net, sink):
        route = []
        inverted = False
        while True:
            instance, pin, cell_name = graph.driver(net)
            kind = graph.kind(cell_name)
            if kind == "port" and pin == arguments.scan_en:
                break
            if kind not in ("buffer", "inverter") or pin != graph.output_pin(cell_name):
                via = f" through {', '.join(route)}" if route else ""
                fail(f"{sink} is driven by {pin_name(instance, pin, cell_name)}{via}, not by {arguments.scan_en}")
            route.append(instance)
            enable_buffers.add(instance)
            inverted ^= kind == "inverter"
            net, _ = graph.through(instance, cell_name)
            if net is None:
                fail(f"{sink} is driven by {instance}, whose input is open")
            if len(route) > len(graph.instances):
                fail(f"{sink} is driven from a loop")
        if inverted:
            fail(f"{sink} is driven by {arguments.scan_en} inverted, through {', '.join(route)}")

    sinks = [(flop, "SE") for flop in scan_flops] + [(name, "scan_en") for name in partitions]
    for instance, pin in sinks:
        cell_name, pins = graph.instances[instance]
        sink = pin_name(instance, pin, cell_name)
        if pin not in pins:
            fail(f"{sink} is open")
        follow_scan_en(pins[pin], sink)
    missing = [flop for flop in heads if flop not in scan_flops]
    if missing:
        fail(f"{missing[0]} is a chain head without a checked SE pin")
    say(f"SE: {len(scan_flops)} scan flop SE pins ({len(heads)} of them chain heads) and "
        f"{len(partitions)} partition scan_en pins follow {arguments.scan_en} through "
        f"{len(enable_buffers)} buffers and inverters, in phase")

    # scan_out from chain ends only
    ports_out = [bit for _, (direction, port_bits) in sorted(module.ports.items())
                 for bit in port_bits if direction == "output" and fnmatch.fnmatchcase(bit, "scan_out*")]
    out_buffers = set()
    tails = []
    partition_outputs = []
    for port in ports_out:
        route = []
        net = port
        while True:
            instance, pin, cell_name = graph.driver(net)
            kind = graph.kind(cell_name)
            via = f" through {', '.join(route)}" if route else ""
            if kind in ("buffer", "inverter") and pin == graph.output_pin(cell_name):
                route.append(instance)
                out_buffers.add(instance)
                net, _ = graph.through(instance, cell_name)
                if net is None:
                    fail(f"{port} is driven by {instance}, whose input is open")
                if len(route) > len(graph.instances):
                    fail(f"{port} is driven from a loop")
                continue
            chain = chain_by_out.get(port)
            if kind == "scan_flop" and pin == graph.cells[cell_name]["output"] and chain \
               and instance == chain["flops"][-1]:
                tails.append(instance)
            elif kind == "macro" and pin.split("[")[0] == "scan_out" and not chain:
                partition_outputs.append((instance, pin))
            elif chain:
                fail(f"{port} is driven by {pin_name(instance, pin, cell_name)}{via}, "
                     f"but chain {chain['index']} ends at {chain['flops'][-1]}")
            else:
                fail(f"{port} is driven by {pin_name(instance, pin, cell_name)}{via}, "
                     f"and no chain ends at {port}")
            break
    say(f"scan_out: {len(ports_out)} ports are driven from {len(tails)} QN pins of chain ends and "
        f"{len(partition_outputs)} partition scan_out pins through {len(out_buffers)} buffers and "
        f"inverters, and nothing else")

    say(f"PASS {arguments.netlist}: {len(ports_in)} scan_in ports, {len(path_buffers)} buffers, "
        f"{len(heads)} SI pins, {len(partition_inputs)} partition scan_in pins, "
        f"{len(scan_flops)} SE pins, {len(ports_out)} scan_out ports")


if __name__ == "__main__":
    main()
