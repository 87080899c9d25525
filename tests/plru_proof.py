#!/usr/bin/env python3
import json
import sys

ORIGINAL_TEXT = "assign write_address = sweep_busy ? sweep_row : write_set[8:2];"
MUTANT_TEXT = "assign write_address = sweep_busy ? {1'b0, sweep_row[5:0]} : write_set[8:2];"

DESIGN_INPUTS = ["clk", "rst_n", "scan_en", "in_valid", "in_op", "in_line", "in_id", "out_ready", "inject_single",
                 "inject_double"]

# Registers that both copies share, by their name in the invariant
SHARED = {
    "busy": "u_sweep.busy_q",
    "row": "u_sweep.row_q",
    "s1_valid": "s1_valid",
    "s2_valid": "s2_valid",
    "s3_valid": "s3_valid",
    "stale": "stale_q",
    "fresh": "u_plru.fresh_q",
    "last_valid": "u_plru.last_valid_q",
    "last_set": "u_plru.last_set_q",
    "s1_set": "s1_set",
    "s1_bank": "s1_bank",
    "s2_set": "s2_set",
    "s2_prev_match": "s2_prev_match",
    "s2_data": "s2_data",
    "s2_syndrome": "s2_syndrome",
    "s3_set": "s3_set",
    "s3_row": "s3_row",
    "s3_use": "s3_use",
    "s3_way": "s3_way",
    "s3_touch": "s3_touch",
    "s3_state_new": "s3_state_new",
    "slot_valid": "u_queue.valid_q",
    "slot_dirty": "u_queue.dirty_q",
    "older": "u_queue.older_q",
    "low_slot": "u_queue.low_q",
    "high_slot": "u_queue.high_q",
    "low_bank": "u_queue.low_bank_q",
    "high_bank": "u_queue.high_bank_q",
    "low_first": "u_queue.low_first_q",
    "slot_set": [f"u_queue.g_slot[{slot}].set_q" for slot in (3, 2, 1, 0)],
    "slot_bank": [f"u_queue.g_slot[{slot}].bank_q" for slot in (3, 2, 1, 0)],
    "slot_codeword": [f"u_queue.g_slot[{slot}].codeword_q" for slot in (3, 2, 1, 0)],
}

# Registers that hold trees, which each copy keeps for itself
OWN = {
    "s2_tree": "s2_tree",
    "s3_tree": "s3_tree",
    "held_tree": "u_plru.held_tree_q",
    "last_tree": "u_plru.last_tree_q",
}

TAG_MACROS = [f"g_bank[{bank}].g_macro[{macro}].u_ram.u_macro" for bank in range(4) for macro in range(5)]
PLRU_MACROS = [f"u_plru.g_macro[{macro}].u_ram.u_macro" for macro in range(2)]
TAG_PINS = {"tag_enable": "ce_in", "tag_write": "we_in", "tag_address": "addr_in", "tag_write_data": "wd_in"}
PLRU_PINS = {"plru_read_enable": "ren_in", "plru_read_address": "raddr_in", "plru_write_enable": "wen_in",
             "plru_write_address": "waddr_in", "plru_write_data": "wdata_in", "plru_write_mask": "wmask_in"}

# Wires of the pipe that the invariant reads
EXPOSED = ["s1_codeword", "u_queue.push", "u_queue.push_codeword"]

FREE_INPUTS = {"probe_set": 50, "probe_row": 3200, "probe_tree_original": 75, "probe_tree_mutant": 75,
               "tag_read_value": 2560, "plru_read_value_original": 128, "plru_read_value_mutant": 128}


def fail(message):
    sys.exit(f"PLRU PROOF FAIL {message}")


def escaped(text):
    return "\\" + text + " "


# A change file holds the original text on its first line and the mutant's on its second.
def write_mutant(source, target, change_file):
    original_text, mutant_text = ORIGINAL_TEXT, MUTANT_TEXT
    if change_file:
        original_text, mutant_text = [line.strip() for line in open(change_file).read().splitlines()[:2]]
    text = open(source).read()
    if text.count(original_text) != 1:
        fail(f"expected one '{original_text}' in {source}, found {text.count(original_text)}")
    open(target, "w").write(text.replace(original_text, mutant_text))


def write_check(steps_file, target):
    modules = json.load(open(steps_file))["modules"]
    ports = modules["original_step"]["ports"]
    if modules["mutant_step"]["ports"].keys() != ports.keys():
        fail("the two steps have different ports")

    def width(port):
        return len(ports[port]["bits"])

    def need(port):
        if port not in ports:
            fail(f"no port {port} in the step")
        return port

    for port in EXPOSED:
        need(port)
    registers = sorted(port[:-2] for port in ports if port.endswith(".q"))
    own_registers = set(OWN.values())
    for register in list(own_registers) + [name for value in SHARED.values()
                                           for name in (value if isinstance(value, list) else [value])]:
        if register not in registers:
            fail(f"no register {register} in the step")
    for register in registers:
        need(register + ".d")
        need(register + ".c")

    # Every register is clocked by clk or by a clock gate's output
    bit_owner = {}
    for port, info in ports.items():
        if info["direction"] == "input" and (port == "clk" or port.endswith(".GCLK")):
            bit_owner[info["bits"][0]] = port
    gate_of = {}
    for register in registers:
        clock = bit_owner.get(ports[register + ".c"]["bits"][0])
        if clock is None:
            fail(f"register {register} has a clock that is neither clk nor a clock gate's")
        gate_of[register] = None if clock == "clk" else clock[:-len(".GCLK")]

    own_inputs = {register + ".q" for register in own_registers}
    own_inputs |= {macro + ".rdata_out" for macro in PLRU_MACROS}
    plru_pins = {macro + "." + pin for macro in PLRU_MACROS for pin in list(PLRU_PINS.values()) + ["rclk", "wclk"]}
    inputs = [port for port, info in ports.items() if info["direction"] == "input"]
    outputs = [port for port, info in ports.items() if info["direction"] == "output"]
    for port in inputs:
        known = (port in DESIGN_INPUTS or port.endswith((".q", ".GCLK", ".rd_out")) or port in own_inputs)
        if not known:
            fail(f"input {port} of the step is not understood")

    def declaration(kind, bits, signal):
        return f"  {kind} [{bits - 1}:0] {escaped(signal)}"

    lines = ["module plru_proof_check ("]
    port_lines = [declaration("input", width(port), port) for port in inputs]
    port_lines += [declaration("input", width(port), "mutant." + port) for port in sorted(own_inputs)]
    port_lines += [declaration("input", bits, name) for name, bits in FREE_INPUTS.items()]
    lines.append(",\n".join(port_lines))
    lines.append(");")
    lines.append("")

    for side in ("original", "mutant"):
        for port in outputs:
            lines.append(declaration("wire", width(port), f"{side}.{port}") + ";")
    lines.append("")

    for side in ("original", "mutant"):
        connections = []
        for port in inputs:
            signal = "mutant." + port if side == "mutant" and port in own_inputs else port
            connections.append(f"    .{escaped(port)}({escaped(signal)})")
        for port in outputs:
            connections.append(f"    .{escaped(port)}({escaped(side + '.' + port)})")
        lines.append(f"  {side}_step {side} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    # A gated register loads its next value only while its gate is open
    def current(side, register):
        if side == "mutant" and register in own_registers:
            return escaped("mutant." + register + ".q")
        return escaped(register + ".q")

    def following(side, register):
        return escaped(f"{side}.next.{register}")

    for side in ("original", "mutant"):
        for register in registers:
            bits = width(register + ".q")
            lines.append(declaration("wire", bits, f"{side}.next.{register}") + ";")
            value = escaped(f"{side}.{register}.d")
            gate = gate_of[register]
            if gate is not None:
                enable = f"({escaped(side + '.' + gate + '.ENA')}| {escaped(side + '.' + gate + '.SE')})"
                value = f"{enable} ? {value}: {current(side, register)}"
            lines.append(f"  assign {following(side, register)}= {value};")
    lines.append("")

    def bus(names, side=None, suffix=""):
        parts = []
        for name in names:
            if side is None:
                parts.append(escaped(name + suffix))
            else:
                parts.append(escaped(f"{side}.{name}{suffix}"))
        return "{" + ", ".join(parts) + "}"

    def register_bus(value, kind, side="original"):
        names = value if isinstance(value, list) else [value]
        if kind == "now":
            return "{" + ", ".join(current(side, name) for name in names) + "}"
        return "{" + ", ".join(following(side, name) for name in names) + "}"

    connections = [("in_line", escaped("in_line"))]
    for stage in (1, 2, 3):
        gate = f"u_s{stage}_gate.u_icg"
        connections.append((f"s{stage}_load", f"{escaped('original.' + gate + '.ENA')}| {escaped('original.' + gate + '.SE')}"))
    connections.append(("push", escaped("original.u_queue.push")))
    connections.append(("push_codeword", escaped("original.u_queue.push_codeword")))
    connections.append(("s1_codeword", escaped("original.s1_codeword")))
    connections += [(name, escaped(name)) for name in FREE_INPUTS]
    for name, pin in TAG_PINS.items():
        connections.append((name, bus([macro + "." + pin for macro in reversed(TAG_MACROS)], "original")))
    connections.append(("tag_read_now", bus([macro + ".rd_out" for macro in reversed(TAG_MACROS)])))
    for side in ("original", "mutant"):
        for name, pin in PLRU_PINS.items():
            connections.append((f"{name}_{side}", bus([macro + "." + pin for macro in reversed(PLRU_MACROS)], side)))
        prefix = "mutant." if side == "mutant" else ""
        connections.append((f"plru_read_{side}_now",
                            bus([prefix + macro + ".rdata_out" for macro in reversed(PLRU_MACROS)])))
    for kind in ("now", "next"):
        for name, value in SHARED.items():
            connections.append((f"{name}_{kind}", register_bus(value, kind)))
        for name, value in OWN.items():
            for side in ("original", "mutant"):
                connections.append((f"{name}_{side}_{kind}", register_bus(value, kind, side)))

    lines.append("  plru_proof_harness u_harness (")
    lines.append(",\n".join(f"    .{name:<29}({signal})" for name, signal in connections))
    lines.append("  );")
    lines.append("")

    # Both copies must agree on every output, every next shared register and every pin of the tag macros
    compared = 0
    lines.append("  always @* begin")
    lines.append(f"    assume ({escaped('scan_en')}== 1'b0);")
    lines.append("`ifdef PROVE_OUTPUTS")
    for port in outputs:
        if port.endswith(".d") or port in plru_pins or port in EXPOSED:
            continue
        lines.append(f"    assert ({escaped('original.' + port)}== {escaped('mutant.' + port)});")
        compared += 1
    for register in registers:
        if register in own_registers:
            continue
        lines.append(f"    assert ({following('original', register)}== {following('mutant', register)});")
        compared += 1
    lines.append("`endif")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(target, "w").write("\n".join(lines) + "\n")
    print(f"plru proof check: {compared} outputs and registers compared, {len(inputs)} inputs shared")


if len(sys.argv) not in (4, 5) or sys.argv[1] not in ("mutant", "check"):
    fail("usage: tests/plru_proof.py mutant SOURCE TARGET [CHANGE_FILE] | check STEPS_JSON TARGET")
if sys.argv[1] == "mutant":
    write_mutant(sys.argv[2], sys.argv[3], sys.argv[4] if len(sys.argv) == 5 else "")
else:
    write_check(sys.argv[2], sys.argv[3])
