#!/usr/bin/env python3
import os
import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: break_chain.py NETLIST OUTPUT FAULT:CHAIN ..  (FAULT is longer, shorter, broken or stuck)")
netlist_path, output_path, faults = sys.argv[1], sys.argv[2], sys.argv[3:]

with open(netlist_path) as netlist:
    text = netlist.read()

# INSTANCES AND LOADS
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
cells = {}
loads = {}
for match in instance.finditer(text):
    cell, name = match.group(1), match.group(2)
    if cell in ("module", "input", "output", "wire"):
        continue
    pins = {key: net.strip() for key, net in pin.findall(match.group(3))}
    cells[name] = (cell, pins, match.group(0))
    for key, net in pins.items():
        loads.setdefault(net, []).append((name, key))


def next_flop(net):
    # The scan flop fed by net, through any buffers that placement put on the chain
    for _ in range(16):
        flops = [name for name, key in loads.get(net, []) if key == "SI"]
        if len(flops) == 1:
            return flops[0]
        buffers = [name for name, key in loads.get(net, []) if key == "A" and cells[name][0].startswith("BUF")]
        if len(buffers) != 1:
            break
        net = cells[buffers[0]][1]["Y"]
    sys.exit(f"no single scan flop behind net {net}")


def set_pin(name, key, net):
    global text
    cell, pins, statement = cells[name]
    changed = re.sub(rf"\.{key}\([^()]*\)", f".{key}({net})", statement)
    if text.count(statement) != 1 or changed == statement:
        sys.exit(f"cannot change pin {key} of {name}")
    text = text.replace(statement, changed)
    cells[name] = (cell, pins, changed)


# FAULTS
declarations = []
additions = []
for fault in faults:
    kind, chain = fault.split(":")
    scan_input = f"scan_in[{int(chain)}]"
    first = next_flop(scan_input)
    first_pins = cells[first][1]
    second = next_flop(first_pins["QN"])

    # One extra flop ahead of the first, on the same clock
    if kind == "longer":
        extra_net = f"extra_scan_{chain}"
        set_pin(first, "SI", extra_net)
        declarations.append(f"  wire {extra_net};\n")
        additions.append(f"  SDFHx1_ASAP7_75t_R extra_scan_flop_{chain} (.CLK({first_pins['CLK']}), .D(1'b0), "
                         f".QN({extra_net}), .SE({first_pins['SE']}), .SI({scan_input}));\n")
    # The second flop takes the scan input, so the first is skipped
    elif kind == "shorter":
        set_pin(second, "SI", scan_input)
    # The second flop's scan input is left open
    elif kind == "broken":
        open_net = f"open_scan_{chain}"
        set_pin(second, "SI", open_net)
        declarations.append(f"  wire {open_net};\n")
    # The first flop's scan input is tied low
    elif kind == "stuck":
        set_pin(first, "SI", "1'b0")
    else:
        sys.exit(f"unknown fault {kind}")

# New nets are declared ahead of their first use, the new flop goes last
header_end = text.index(");", text.index("module")) + 3
end = text.rindex("endmodule")
text = text[:header_end] + "".join(declarations) + text[header_end:end] + "".join(additions) + text[end:]
os.makedirs(os.path.dirname(os.path.abspath(output_path)), exist_ok=True)
with open(output_path, "w") as output:
    output.write(text)
print(f"wrote {output_path} with {' '.join(faults)}")
