#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : shift simulation through every scan chain of a netlist
# ----------------------------------------------------------------------------
"""Shift a random pattern through every chain of a layout netlist in Icarus.

The chain file written by the scan stitching stage gives each chain's order.
Each chain is traced in the netlist first, from scan_in through every flop to
scan_out, across the buffers and inverters that the tree, hold repair and
the ECO put on it. With scan_en at 1, scan_out must repeat scan_in exactly
the chain's length of cycles later, inverted once for every flop, since the
scan flop has only QN, and once for every inverter on the way.
"""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
STDCELL = os.path.join(PLATFORM, "verilog", "stdcell")

# Combinational kit models. The sequential cells get models of their own
# below, because the kit's update their outputs in the same simulation step
# as a clock that passes more buffers, so flops behind a deeper branch of the
# tree would take the new value.
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# Output pin of each sequential model
SEQUENTIAL_OUTPUTS = {"SDFH": "QN", "ICG": "GCLK"}

# Links of a chain printed in full when they break
SHOWN_BREAKS = 4


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


# ============================================================================
# Inputs
# ============================================================================
def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chain file {path}")
    chains = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 5 and words[1].isdigit() and words[2].isdigit():
                chains.append({"index": int(words[1]), "length": int(words[2]),
                               "scan_in": words[3], "scan_out": words[4], "flops": []})
            elif len(words) == 1 and words[0] != "chain" and chains:
                chains[-1]["flops"].append(words[0])
            else:
                fail(f"unparsed line {number} of {path}: {line.strip()}")
    if not chains:
        fail(f"{path} lists no chain")
    indices = [chain["index"] for chain in chains]
    if len(set(indices)) != len(indices):
        fail(f"{path} lists a chain twice")
    for chain in chains:
        if len(chain["flops"]) != chain["length"] or chain["length"] == 0:
            fail(f"chain {chain['index']} lists {len(chain['flops'])} flops, "
                 f"header says {chain['length']}")
    return chains


def verilog_name(database_name):
    """Instance name as write_verilog prints it, escaped where needed."""
    name = database_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def swap_scan_inputs(netlist, chains, case):
    """Exchange the SI nets of two flops named by chain and position."""
    names = []
    for chain_index, position in case["swap_si"]:
        names.append(verilog_name(chains[chain_index]["flops"][position]))
    nets = []
    spans = []
    for name in names:
        start = netlist.find(" " + name + " (")
        if start < 0:
            start = netlist.find(" " + name + "(")
        if start < 0:
            fail(f"case names {name.strip()}, which is not in the netlist")
        end = netlist.find(");", start)
        match = re.search(r"\.SI\(([^()]*)\)", netlist[start:end])
        if not match:
            fail(f"{name.strip()} has no SI connection")
        spans.append((start + match.start(1), start + match.end(1)))
        nets.append(match.group(1))
    print(f"scan_shift: case swaps SI of {names[0].strip()} ({nets[0].strip()}) "
          f"and {names[1].strip()} ({nets[1].strip()})")
    for (start, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
        netlist = netlist[:start] + net + netlist[end:]
    return netlist


# ============================================================================
# Cell library
# ============================================================================
def kit_library(paths):
    """Pins of every kit cell, and which cells are plain buffers or inverters."""
    library = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no kit model {path}")
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            name, body = match.groups()
            pins = {"input": [], "output": []}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                pins[direction] += [pin.strip() for pin in names.split(",")]
            gates = re.findall(r"^\s*(\w+)\s*\(([^;]*)\)\s*;", body, re.M)
            role = None
            if pins["output"] == ["Y"] and pins["input"] == ["A"] and len(gates) == 1:
                primitive, terminals = gates[0]
                if re.fullmatch(r"\s*Y\s*,\s*A\s*", terminals):
                    role = {"buf": "buffer", "not": "inverter"}.get(primitive)
            library[name] = {"outputs": {pin: 1 for pin in pins["output"]}, "role": role}
    return library


def lef_pins(path):
    """Pins of a macro's LEF by base name, with direction and width."""
    pins = {}
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                current = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and current:
                base, _, bit = current.partition("[")
                entry = pins.setdefault(base, {"direction": words[1], "width": 0})
                if bit:
                    entry["width"] = max(entry["width"], int(bit.rstrip("]")) + 1)
                current = None
    return pins


# ============================================================================
# Netlist
# ============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class Netlist:
    """Flat top module: ports, instances with their pin nets, and assigns."""

    def __init__(self, text, top):
        self.ports = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.tokens = tokens
        self.position = 0
        modules = []
        try:
            self.read_modules(top, modules)
        except (IndexError, ValueError):
            context = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
            fail(f"unparsed netlist near '{context}'")
        if top not in modules:
            fail(f"no module {top} in the netlist")
        if len(modules) > 1:
            fail(f"the netlist is not flat: modules {' '.join(modules)}")
        del self.tokens

    def read_modules(self, top, modules):
        tokens = self.tokens
        while self.position < len(tokens):
            if tokens[self.position] == "module":
                name = self.name(tokens[self.position + 1])
                modules.append(name)
                if name == top:
                    self.position += 2
                    self.skip_to(";")
                    self.body()
                    continue
            self.position += 1

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits(self, name):
        """Bit names of a declared net or port, MSB first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def skip_to(self, mark):
        while self.tokens[self.position] != mark:
            self.position += 1
        self.position += 1

    def expect(self, mark):
        token = self.tokens[self.position]
        if token != mark:
            context = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
            fail(f"unparsed netlist near '{context}': '{mark}' expected")
        self.position += 1

    def body(self):
        tokens = self.tokens
        while True:
            token = tokens[self.position]
            if token == "endmodule":
                self.position += 1
                return
            if token in DECLARATIONS:
                self.declaration()
            elif token == "assign":
                self.position += 1
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    fail(f"assign of {len(right)} bits to {len(left)}")
                self.assigns += list(zip(left, right))
            else:
                self.instance()

    def declaration(self):
        tokens = self.tokens
        kind = tokens[self.position]
        self.position += 1
        width = 1
        bounds = None
        if tokens[self.position] == "[":
            bounds = int(tokens[self.position + 1]), int(tokens[self.position + 3])
            width = abs(bounds[0] - bounds[1]) + 1
            self.position += 5
        while True:
            name = self.name(tokens[self.position])
            self.position += 1
            if bounds:
                self.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports.append((kind, width, name))
            token = tokens[self.position]
            self.position += 1
            if token == ";":
                return
            if token != ",":
                fail(f"unparsed declaration of {name}")

    def expression(self):
        """Bits of a net, a part-select, a constant or a concatenation, MSB first."""
        tokens = self.tokens
        token = tokens[self.position]
        if token == "{":
            self.position += 1
            bits = []
            while True:
                bits += self.expression()
                token = tokens[self.position]
                self.position += 1
                if token == "}":
                    return bits
                if token != ",":
                    fail(f"unparsed concatenation at '{token}'")
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            self.position += 1
            value = token.split("'")[1][1:].replace("_", "")
            return [f"1'b{bit}" for bit in value]
        name = self.name(token)
        self.position += 1
        if tokens[self.position] == "[":
            msb = int(tokens[self.position + 1])
            if tokens[self.position + 2] == ":":
                lsb = int(tokens[self.position + 3])
                self.position += 5
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.position += 3
            return [f"{name}[{msb}]"]
        return self.bits(name)

    def instance(self):
        tokens = self.tokens
        cell = tokens[self.position]
        name = self.name(tokens[self.position + 1])
        self.position += 2
        self.expect("(")
        pins = {}
        while tokens[self.position] != ")":
            if tokens[self.position] == ",":
                self.position += 1
                continue
            self.expect(".")
            pin = tokens[self.position]
            self.position += 1
            self.expect("(")
            pins[pin] = [] if tokens[self.position] == ")" else self.expression()
            self.expect(")")
        self.position += 1
        self.expect(";")
        if name in self.instances:
            fail(f"instance {name} stands twice in the netlist")
        self.instances[name] = {"cell": cell, "pins": pins}


# ============================================================================
# Chain trace
# ============================================================================
def drivers_of(netlist, library, macro_outputs):
    """The driver of every net: a port, an assign, or a cell's output pin."""
    drivers = {}
    conflicts = set()

    def drive(net, driver):
        if net.startswith("1'b"):
            return
        if net in drivers:
            conflicts.add(net)
        drivers[net] = driver

    for direction, _, name in netlist.ports:
        if direction == "input":
            for bit in netlist.bits(name):
                drive(bit, ("port", bit))
    for left, right in netlist.assigns:
        drive(left, ("assign", right))
    for name, instance in netlist.instances.items():
        cell = instance["cell"]
        if cell in library:
            outputs = library[cell]["outputs"]
        elif cell in macro_outputs:
            outputs = macro_outputs[cell]
        else:
            fail(f"no model for cell {cell} of {name}")
        for pin, width in outputs.items():
            nets = instance["pins"].get(pin, [])
            for position, net in enumerate(nets):
                bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                drive(net, ("cell", name, bit))
    return drivers, conflicts


def trace_back(net, netlist, library, drivers, conflicts):
    """Source of a net through buffers and inverters, with their counts."""
    buffers = 0
    inverters = 0
    seen = set()
    while True:
        if net.startswith("1'b"):
            return ("constant", net), buffers, inverters
        if net in seen:
            return ("loop", net), buffers, inverters
        seen.add(net)
        if net in conflicts:
            return ("conflict", net), buffers, inverters
        driver = drivers.get(net)
        if driver is None:
            return ("undriven", net), buffers, inverters
        if driver[0] == "port":
            return driver, buffers, inverters
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, name, pin = driver
        instance = netlist.instances[name]
        role = library.get(instance["cell"], {}).get("role")
        if role in ("buffer", "inverter"):
            buffers += role == "buffer"
            inverters += role == "inverter"
            inputs = instance["pins"].get("A", [])
            if len(inputs) != 1:
                return ("cell", name, "A"), buffers, inverters
            net = inputs[0]
            continue
        if instance["cell"].startswith("SDFH") and pin == "QN":
            return ("flop", name), buffers, inverters
        return ("cell", name, pin), buffers, inverters


def describe(source):
    kind = source[0]
    if kind in ("port", "flop"):
        return f"{kind} {source[1]}"
    if kind == "cell":
        return f"pin {source[1]}/{source[2]}"
    return {"constant": "constant", "loop": "a loop at", "conflict": "two drivers of",
            "undriven": "undriven net"}[kind] + f" {source[1]}"


def trace_chains(netlist, library, drivers, conflicts, chains):
    """Follow each chain link by link; returns breaks and inverters per chain."""
    port_bits = {bit for _, _, name in netlist.ports for bit in netlist.bits(name)}
    results = []
    for chain in chains:
        for port in (chain["scan_in"], chain["scan_out"]):
            if port not in port_bits:
                fail(f"chain {chain['index']} names port {port}, which the netlist lacks")
        flops = [flop.replace("\\", "") for flop in chain["flops"]]
        links = []
        previous = ("port", chain["scan_in"])
        for flop in flops:
            nets = netlist.instances[flop]["pins"].get("SI", [])
            links.append((f"SI of {flop}", nets[0] if len(nets) == 1 else None, previous))
            previous = ("flop", flop)
        links.append((chain["scan_out"], chain["scan_out"], previous))
        breaks = []
        buffers = 0
        inverters = 0
        for end, net, expected in links:
            if net is None:
                breaks.append(f"{end} is not connected")
                continue
            source, through_buffers, through_inverters = trace_back(net, netlist, library, drivers, conflicts)
            buffers += through_buffers
            inverters += through_inverters
            if source != expected:
                breaks.append(f"{end} comes from {describe(source)}, not from {describe(expected)}")
        results.append({"breaks": breaks, "buffers": buffers, "inverters": inverters})
        if breaks:
            print(f"scan_shift: chain {chain['index']} ({chain['length']} flops) FAIL trace, "
                  f"{len(breaks)} of {len(links)} links broken")
            for line in breaks[:SHOWN_BREAKS]:
                print(f"scan_shift: chain {chain['index']} {line}")
        else:
            print(f"scan_shift: chain {chain['index']} ({chain['length']} flops) traced from "
                  f"{chain['scan_in']} to {chain['scan_out']} through {count(buffers, 'buffer')} and "
                  f"{count(inverters, 'inverter')}")
    return results


# ============================================================================
# Models
# ============================================================================
def sequential_models(cells):
    text = []
    for cell in sorted(cells):
        if re.match(r"SDFH", cell):
            text.append(f"module {cell} (QN, D, SE, SI, CLK);\n"
                        "  output reg QN;\n  input D, SE, SI, CLK;\n"
                        "  always @(posedge CLK) QN <= ~(SE ? SI : D);\n"
                        "endmodule\n")
        elif re.match(r"ICG", cell):
            text.append(f"module {cell} (GCLK, ENA, SE, CLK);\n"
                        "  output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n"
                        "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;\n"
                        "  assign GCLK = CLK & open;\n"
                        "endmodule\n")
        else:
            fail(f"no shift model for sequential cell {cell}")
    return "\n".join(text)


def macro_stub(name, lef=None):
    """A model of a macro with its LEF's pins and constant outputs."""
    lef = lef or os.path.join(PLATFORM, "lef", f"{name}.lef")
    if not os.path.isfile(lef):
        fail(f"no LEF {lef} for macro {name}")
    ports = []
    body = []
    for base, entry in lef_pins(lef).items():
        if base in ("VDD", "VSS"):
            continue
        width = f"[{entry['width'] - 1}:0] " if entry["width"] else ""
        if entry["direction"] == "OUTPUT":
            ports.append(f"output {width}{base}")
            body.append(f"  assign {base} = '0;")
        else:
            ports.append(f"input {width}{base}")
    return f"module {name} (\n  " + ",\n  ".join(ports) + "\n);\n" + "\n".join(body) + "\nendmodule\n"


def macro_outputs(lef):
    return {base: max(entry["width"], 1) for base, entry in lef_pins(lef).items()
            if entry["direction"] == "OUTPUT" and base not in ("VDD", "VSS")}


# ============================================================================
# Testbench
# ============================================================================
def testbench(top, ports, chains, patterns, cycles, trace, clocks):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for direction, width, name in ports:
        declared = f"[{width - 1}:0] " if width > 1 else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {declared}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")

    for index, pattern in enumerate(patterns):
        lines.append(f"  reg [{len(pattern) - 1}:0] pattern_{index} = {len(pattern)}'b{pattern[::-1]};")
    lines += [
        "  integer cycle, out;",
    ]
    lines += [f"  always #5 {clock} = ~{clock};" for clock in clocks]
    lines += ["  initial begin"]
    for direction, width, name in ports:
        if direction == "input" and name not in clocks:
            lines.append(f"    {name} = '0;")
    lines += [f"    {clock} = 0;" for clock in clocks]
    lines += [
        "    scan_en = 1;",
        f"    out = $fopen(\"{trace}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge core_clk);",
        "      $fdisplay(out, \"%b\", scan_out);",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"      scan_in[{chain['index']}] = pattern_{index}[cycle];")
    lines += [
        "    end",
        "    $fclose(out);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="csu_partition")
    parser.add_argument("--case", help="JSON test case that breaks the netlist")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clock", action="append", default=[],
                        help="clock port, toggled at 100 MHz; default core_clk")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF of a hardened macro, stubbed with constant outputs")
    arguments = parser.parse_args()

    started = time.time()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"no {tool} on the path")
    if not os.path.isfile(arguments.netlist) or os.path.getsize(arguments.netlist) == 0:
        fail(f"no netlist {arguments.netlist}")
    os.makedirs(arguments.work, exist_ok=True)
    chains = read_chains(arguments.chains)
    with open(arguments.netlist) as file:
        text = file.read()

    if arguments.case:
        if not os.path.isfile(arguments.case):
            fail(f"no case {arguments.case}")
        with open(arguments.case) as file:
            text = swap_scan_inputs(text, chains, json.load(file))

    # Kit models are the RVT ones, and the Vts differ only in delay
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    netlist = Netlist(text, arguments.top)
    cells = {instance["cell"] for instance in netlist.instances.values()}
    kit_paths = [os.path.join(STDCELL, name) for name in KIT_MODELS]
    library = kit_library(kit_paths)
    sequential = {cell for cell in cells if re.match(r"(SDF|DFF|ICG|DHL|DLL)", cell)}
    sequential_text = sequential_models(sequential)
    for cell in sequential:
        output = SEQUENTIAL_OUTPUTS[re.match(r"SDFH|ICG", cell).group(0)]
        library[cell] = {"outputs": {output: 1}, "role": None}

    macro_lefs = {}
    for lef in arguments.macro_lef:
        if not os.path.isfile(lef):
            fail(f"no LEF {lef}")
        with open(lef) as file:
            for name in re.findall(r"^MACRO\s+(\S+)", file.read(), re.M):
                macro_lefs[name] = lef
    macros = {cell for cell in cells if cell not in library}
    macro_pins = {}
    for macro in macros:
        lef = macro_lefs.get(macro) or os.path.join(PLATFORM, "lef", f"{macro}.lef")
        if not os.path.isfile(lef):
            fail(f"no model for cell {macro}")
        macro_pins[macro] = macro_outputs(lef)

    inputs = {name for direction, _, name in netlist.ports if direction == "input"}
    for port in (arguments.clock or ["core_clk"]) + ["scan_en", "scan_in"]:
        if port not in inputs:
            fail(f"the netlist has no input {port}")

    # Every scan flop of the netlist in exactly one chain
    in_netlist = {name for name, instance in netlist.instances.items() if instance["cell"].startswith("SDFH")}
    in_chains = [flop.replace("\\", "") for chain in chains for flop in chain["flops"]]
    if len(set(in_chains)) != len(in_chains):
        fail("a flop stands in two chains")
    if set(in_chains) != in_netlist:
        fail(f"{len(in_netlist - set(in_chains))} scan flops of the netlist are in no chain, "
             f"{len(set(in_chains) - in_netlist)} chained flops are not in the netlist")

    # Chains through buffers and inverters
    drivers, conflicts = drivers_of(netlist, library, macro_pins)
    traced = trace_chains(netlist, library, drivers, conflicts, chains)

    netlist_path = os.path.join(arguments.work, "netlist.v")
    with open(netlist_path, "w") as file:
        file.write(text)
    models_path = os.path.join(arguments.work, "models.v")
    with open(models_path, "w") as file:
        file.write(sequential_text)
        for macro in sorted(macros):
            file.write(macro_stub(macro, macro_lefs.get(macro)))

    # Two full passes of the longest chain, so every flop holds pattern bits
    # and every bit leaves the chain
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 64
    generator = random.Random(arguments.seed)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in chains]
    trace = os.path.abspath(os.path.join(arguments.work, "scan_out.txt"))
    bench_path = os.path.join(arguments.work, "scan_shift_tb.v")
    with open(bench_path, "w") as file:
        file.write(testbench(arguments.top, netlist.ports, chains, patterns, cycles, trace,
                             arguments.clock or ["core_clk"]))

    # Simulation
    image = os.path.join(arguments.work, "scan_shift.vvp")
    for stale in (trace, image):
        if os.path.exists(stale):
            os.remove(stale)
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb",
                       bench_path, models_path, netlist_path] + kit_paths
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("iverilog could not compile the netlist")
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(trace):
        print(result.stdout + result.stderr)
        fail("vvp did not finish")

    # Checks
    with open(trace) as file:
        samples = [line.strip() for line in file if line.strip()]
    if len(samples) != cycles:
        fail(f"{len(samples)} samples for {cycles} cycles")
    failures = 0
    for position, chain in enumerate(chains):
        index = chain["index"]
        length = chain["length"]
        inversion = (length + traced[position]["inverters"]) & 1
        pattern = patterns[position]
        bit = len(samples[0]) - 1 - index
        mismatches = 0
        first = None
        for cycle in range(length, cycles):
            expected = int(pattern[cycle - length]) ^ inversion
            seen = samples[cycle][bit]
            if seen != str(expected):
                mismatches += 1
                if first is None:
                    first = (cycle, expected, seen)
        compared = cycles - length
        if mismatches or traced[position]["breaks"]:
            failures += 1
        if mismatches:
            print(f"scan_shift: chain {index} ({length} flops) FAIL {mismatches} of {compared} "
                  f"bits wrong, first at cycle {first[0]}: expected {first[1]}, saw {first[2]}")
        else:
            print(f"scan_shift: chain {index} ({length} flops) pass, {compared} bits out "
                  f"after {length} cycles as shifted in")
    seconds = time.time() - started
    if failures:
        fail(f"{failures} of {len(chains)} chains, {arguments.netlist}, {seconds:.0f} s")
    buffers = sum(result["buffers"] for result in traced)
    inverters = sum(result["inverters"] for result in traced)
    print(f"scan_shift: PASS {count(len(chains), 'chain')}, {sum(c['length'] for c in chains)} flops, "
          f"{count(buffers, 'buffer')} and {count(inverters, 'inverter')} on the chains, "
          f"{arguments.netlist}, {seconds:.0f} s")


if __name__ == "__main__":
    main()
