#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_check.py : four-state reset simulation of RTL or netlist
# ----------------------------------------------------------------------------
"""Four-state reset simulation in Icarus, judged on the interface's control outputs.

Each control output must be 0 or 1 at every sample once the reset has passed
the pipeline, with every input but clocks, resets and scan_en unknown in reset.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STDCELL = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")

BENCH = "tb/csu_reset_check_tb.sv"
MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/ICGx2_ASAP7_75t_R.sv"]
PACKAGE = "rtl/csu_pkg.sv"

# Combinational kit models; the sequential cells get models of their own
# below, because the kit's rely on delayed nets from timing checks that
# Icarus leaves undriven.
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# Names of control outputs; payload, counts of bits and scan are left out
CONTROL = re.compile(r"(_valid|_ready|_last|_write|_error|_request|pready|pslverr)$|^status_")


def fail(message):
    print(f"reset_check: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Interface
# ============================================================================
def interface_outputs(path, level):
    """Control outputs of one level, from the port tables of the interface."""
    with open(path) as file:
        text = file.read()
    sections = re.split(r"^\d+ Ports of (\w+)\n=+\n", text, flags=re.M)
    tables = dict(zip(sections[1::2], sections[2::2]))
    if level not in tables:
        fail(f"{path} has no port table of {level}")
    outputs = set()
    rows = 0
    for name, direction in re.findall(r"^\|\s*``(\w+)``\s*\|\s*(in|out)\s*\|", tables[level], re.M):
        rows += 1
        if direction != "out" or not CONTROL.search(name):
            continue
        if "engineN_" in name:
            outputs.update(name.replace("engineN_", f"engine{engine}_") for engine in range(8))
        else:
            outputs.add(name)
    if rows == 0 or not outputs:
        fail(f"no ports read from the {level} table of {path}")
    return outputs


# ============================================================================
# Gate-level models
# ============================================================================
# A clock edge into or out of X loads the flop only where the new value
# equals the old, so an unknown gated clock leaves the register unknown.
FLOP = """module {cell} ({ports});
  output reg {out};
  input {inputs};
  reg previous;
  wire next = {next};
  always @(CLK) begin
    if (previous === 1'b0 && CLK === 1'b1)
      {out} <= next;
    else if (previous !== 1'b1 && CLK !== 1'b0 && previous !== CLK)
      {out} <= ({out} === next) ? {out} : 1'bx;
    previous = CLK;
  end
endmodule
"""

ICG = """module {cell} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) if (CLK !== 1'b1) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

LATCH = """module {cell} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(CLK or D) if (CLK === 1'b{level}) Q = D; else if (CLK !== 1'b{hold}) Q = (Q === D) ? Q : 1'bx;
endmodule
"""


def sequential_models(cells):
    text = []
    for cell in sorted(cells):
        if cell.startswith("SDFH"):
            text.append(FLOP.format(cell=cell, ports="QN, D, SE, SI, CLK", out="QN",
                                    inputs="D, SE, SI, CLK", next="~(SE ? SI : D)"))
        elif cell.startswith("DFFHQN"):
            text.append(FLOP.format(cell=cell, ports="QN, D, CLK", out="QN",
                                    inputs="D, CLK", next="~D"))
        elif cell.startswith("DFFHQ"):
            text.append(FLOP.format(cell=cell, ports="Q, D, CLK", out="Q",
                                    inputs="D, CLK", next="D"))
        elif cell.startswith("ICG"):
            text.append(ICG.format(cell=cell))
        elif cell.startswith("DHL"):
            text.append(LATCH.format(cell=cell, level=1, hold=0))
        elif cell.startswith("DLL"):
            text.append(LATCH.format(cell=cell, level=0, hold=1))
        else:
            fail(f"no model for sequential cell {cell}")
    return "\n".join(text)


def prepare_netlists(paths, work):
    """Copies of the netlists on RVT names, and models of their sequential cells."""
    cells = set()
    copies = []
    for index, path in enumerate(paths):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"no netlist {path}")
        with open(path) as file:
            netlist = file.read()
        netlist = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", netlist)
        cells |= set(re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", netlist, re.M))
        copy = os.path.join(work, f"netlist_{index}.v")
        with open(copy, "w") as file:
            file.write(netlist)
        copies.append(copy)
    sequential = {cell for cell in cells if re.match(r"(SDF|DFF|ICG|DHL|DLL)", cell)}
    models = os.path.join(work, "sequential_models.v")
    with open(models, "w") as file:
        file.write(sequential_models(sequential))
    kit = [os.path.join(STDCELL, name) for name in KIT_MODELS]
    for path in kit:
        if not os.path.exists(path):
            fail(f"no kit model {path}")
    return copies + [models] + kit


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=["csu_cluster", "csu_partition"], default="csu_cluster")
    parser.add_argument("--netlist", nargs="+",
                        help="gate-level netlists, the top's first; RTL from designs/LEVEL.json without")
    parser.add_argument("--case", help="JSON test case that leaves one register unreset")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--work", default="build/checks_timing/reset")
    arguments = parser.parse_args()

    started = time.time()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"no {tool} on the path")
    os.makedirs(arguments.work, exist_ok=True)
    expected = interface_outputs(arguments.interface, arguments.level)

    # Sources
    defines = []
    if arguments.level == "csu_partition":
        defines.append("-DRESET_CHECK_PARTITION")
    if arguments.case:
        if not os.path.isfile(arguments.case):
            fail(f"no case {arguments.case}")
        with open(arguments.case) as file:
            case = json.load(file)
        target = case["unreset"]
        print(f"reset_check: case {arguments.case} leaves {target} unreset")
        defines.append(f"-DRESET_CHECK_UNRESET={target}")
    if arguments.netlist:
        sources = [PACKAGE] + prepare_netlists(arguments.netlist, arguments.work) + [MODELS[0]]
        source_name = " ".join(arguments.netlist)
    else:
        with open(os.path.join("designs", f"{arguments.level}.json")) as file:
            sources = json.load(file)["files"] + MODELS
        source_name = "RTL"

    # Simulation
    image = os.path.join(arguments.work, "reset_check.vvp")
    if os.path.exists(image):
        os.remove(image)
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", "csu_reset_check_tb"] + \
                      defines + sources + [BENCH]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("iverilog could not compile the testbench")
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
    log = os.path.join(arguments.work, "reset_check.log")
    with open(log, "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("vvp did not finish")

    # Judging
    checked = {}
    unknown = []
    after_release = {}
    done = False
    released = None
    for line in result.stdout.splitlines():
        words = line.split()
        if not words or words[0] != "reset_check:":
            continue
        if words[1] == "output" and len(words) == 4:
            checked[words[2]] = words[3]
        elif words[1] == "unknown" and len(words) == 5:
            unknown.append((words[2], words[3], int(words[4])))
        elif words[1] == "unknown_after_release" and len(words) == 4:
            after_release[words[2]] = int(words[3])
        elif words[1] == "released":
            released = line.split(": ", 1)[1]
        elif words[1] == "done" and len(words) == 2:
            done = True
        else:
            fail(f"unparsed line: {line}")
    if not done or released is None:
        fail(f"the testbench did not finish, see {log}")
    missing = expected - set(checked)
    extra = set(checked) - expected
    if missing:
        fail(f"{len(missing)} control outputs of the interface are not checked: {' '.join(sorted(missing))}")
    if extra:
        fail(f"{len(extra)} checked outputs are not control outputs of the interface: {' '.join(sorted(extra))}")

    seconds = time.time() - started
    for name, domain, edge in unknown:
        print(f"reset_check: {name} unknown from {domain} edge {edge}, "
              f"{after_release.get(name, 0)} samples after release")
    if unknown:
        name, domain, edge = unknown[0]
        print(f"reset_check: {released}; {source_name}; {seconds:.1f} s")
        fail(f"{name} {edge}")
    core = sum(1 for domain in checked.values() if domain == "core")
    print(f"reset_check: {len(checked)} control outputs known ({core} core, {len(checked) - core} apb), "
          f"{released}; {source_name}; {seconds:.1f} s")
    print("reset_check: PASS")


if __name__ == "__main__":
    main()
