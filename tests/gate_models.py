#!/usr/bin/env python3
import glob
import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("GATE MODELS FAIL usage: tests/gate_models.py NETLIST BUILD_DIR")
netlist_path, build_dir = sys.argv[1], sys.argv[2]

# The flip-flops get a small clock-to-output delay, because in a netlist without delays a flop behind a clock gate or
# clock buffer would otherwise see the new value of a flop ahead of it in the same time step. Clock gates, buffers and
# logic keep no delay.
FLOP_DELAY_NS = "0.01"
THRESHOLDS = ("R", "L", "SL")

# CELLS OF THE NETLIST
keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
try:
    with open(netlist_path) as netlist:
        used = {match.group(1) for match in map(instance.match, netlist)
                if match and match.group(1) not in keywords}
except OSError as error:
    sys.exit(f"GATE MODELS FAIL cannot read {netlist_path}: {error}")
if not used:
    sys.exit(f"GATE MODELS FAIL no cell instances found in {netlist_path}")

# KIT MODELS
# The kit ships RVT models only, so each file is also written with the LVT and SLVT suffixes. Its clock gates are
# left out in favour of the project's model.
kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
kit_files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v")))
if len(kit_files) != 5:
    sys.exit(f"GATE MODELS FAIL expected five RVT model files in {kit_dir}, found {len(kit_files)}")

module_block = re.compile(r"^module\s+(\w+).*?^endmodule\s*$", re.S | re.M)
flop_output = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
kit_gates = set()


def rewrite_module(match):
    text = match.group(0)
    name = match.group(1)
    if name.startswith("ICG"):
        kit_gates.add(name)
        return f"// {name} comes from the project's clock gate model\n"
    if name.startswith(("DFF", "SDF")):
        text, count = flop_output.subn(rf"\1buf #({FLOP_DELAY_NS}) (\2, \3);", text)
        if count != 1:
            sys.exit(f"GATE MODELS FAIL flop {name} has {count} output buffers, expected one")
    return text


cell_dir = os.path.join(build_dir, "cells")
os.makedirs(cell_dir, exist_ok=True)
model_files = []
defined = set()
for kit_file in kit_files:
    with open(kit_file) as source:
        text = module_block.sub(rewrite_module, source.read())
    base = os.path.basename(kit_file)
    for threshold in THRESHOLDS:
        copy = text if threshold == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
        copy_path = os.path.join(cell_dir, base.replace("_RVT_", f"_{threshold}VT_"))
        with open(copy_path, "w") as output:
            output.write(copy)
        model_files.append(copy_path)
        defined.update(re.findall(r"^module\s+(\w+)", copy, re.M))

# PROJECT MODELS
# The clock gate model is written once for every clock gate cell that the netlist instantiates. The kit's clock gates
# differ only in drive, so every size and threshold takes the same function.
project_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "models")
project_dir = os.path.normpath(project_dir)
gate_model_path = os.path.join(project_dir, "ICGx1_ASAP7_75t_R.v")
with open(gate_model_path) as source:
    gate_model = source.read()
gate_cells = sorted(cell for cell in used if cell.startswith("ICG"))
for cell in gate_cells:
    if re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell) not in kit_gates:
        sys.exit(f"GATE MODELS FAIL clock gate {cell} is not one of the kit's")
    copy_path = os.path.join(cell_dir, f"{cell}.v")
    with open(copy_path, "w") as output:
        output.write("`timescale 1ns/10ps\n" + gate_model.replace("ICGx1_ASAP7_75t_R", cell))
    model_files.append(copy_path)
    defined.add(cell)

for macro_path in sorted(glob.glob(os.path.join(project_dir, "fake*.v"))):
    model_files.append(macro_path)
    with open(macro_path) as source:
        defined.update(re.findall(r"^module\s+(\w+)", source.read(), re.M))

# Taps, fillers and decaps have no function, and get empty modules where a netlist keeps them
physical_cells = sorted(cell for cell in used - defined
                        if re.fullmatch(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)", cell))
if physical_cells:
    physical_path = os.path.join(cell_dir, "physical.v")
    with open(physical_path, "w") as output:
        output.writelines(f"module {cell};\nendmodule\n" for cell in physical_cells)
    model_files.append(physical_path)
    defined.update(physical_cells)

# COVERAGE
missing = sorted(used - defined)
if missing:
    sys.exit(f"GATE MODELS FAIL no model for {len(missing)} cells: {' '.join(missing[:20])}")

list_path = os.path.join(build_dir, "files.f")
with open(list_path, "w") as file_list:
    for path in model_files:
        file_list.write(os.path.abspath(path) + "\n")
    file_list.write(os.path.abspath(netlist_path) + "\n")
print(f"GATE MODELS {len(used)} cell types, clock gates {' '.join(gate_cells) or 'none'}, list in {list_path}")
