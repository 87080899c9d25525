#!/usr/bin/env python3
import json
import sys

ENTRY = "g_entry[8]"
ORIGINAL_TEXT = "assign data_arrives = valid_q[entry] & consume_q"
MUTANT_TEXT = "assign data_arrives = (entry == 8 ? 1'b1 : valid_q[entry]) & consume_q"

# Registers that the mutant can set in a free entry
MUTANT_STATE = ["here_q", "partial_q"]
INVARIANT_STATE = ["valid_r", "write_pending_q", "stage_cand", "here_q", "partial_q"]


def fail(message):
    sys.exit(f"QUEUE PROOF FAIL {message}")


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


# Both steps take the same register values, except the mutant's own state, and every output and next value must
# agree, except that state's, which the invariant bounds.
def write_check(steps_file, target):
    modules = json.load(open(steps_file))["modules"]
    ports = modules["original_step"]["ports"]
    if modules["mutant_step"]["ports"].keys() != ports.keys():
        fail("the two steps have different ports")
    for register in INVARIANT_STATE:
        for end in ("q", "d", "c"):
            if f"{ENTRY}.{register}.{end}" not in ports:
                fail(f"no register {ENTRY}.{register} in the step")

    mutant_inputs = {f"{ENTRY}.{register}.q": f"mutant.{register}" for register in MUTANT_STATE}
    skipped_outputs = {f"{ENTRY}.{register}.d" for register in MUTANT_STATE}
    inputs = [port for port, info in ports.items() if info["direction"] == "input"]
    outputs = [port for port, info in ports.items() if info["direction"] == "output"]

    def declaration(kind, port, signal):
        width = len(ports[port]["bits"])
        return f"  {kind} [{width - 1}:0] {escaped(signal)}"

    lines = ["module queue_proof_check ("]
    port_lines = [declaration("input", port, port) for port in inputs]
    port_lines += [declaration("input", port, signal) for port, signal in mutant_inputs.items()]
    lines.append(",\n".join(port_lines))
    lines.append(");")
    lines.append("")

    for side in ("original", "mutant"):
        for port in outputs:
            lines.append(declaration("wire", port, f"{side}.{port}") + ";")
    lines.append("")

    for side in ("original", "mutant"):
        connections = []
        for port in inputs:
            signal = mutant_inputs.get(port, port) if side == "mutant" else port
            connections.append(f"    .{escaped(port)}({escaped(signal)})")
        for port in outputs:
            connections.append(f"    .{escaped(port)}({escaped(side + '.' + port)})")
        lines.append(f"  {side}_step {side} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    def state(side, register, end):
        if side == "mutant" and end == "q":
            return escaped(mutant_inputs[f"{ENTRY}.{register}.q"])
        if end == "q":
            return escaped(f"{ENTRY}.{register}.q")
        return escaped(f"{side}.{ENTRY}.{register}.{end}")

    clocks = ", ".join(state("original", register, "c") for register in INVARIANT_STATE)
    lines.append("  queue_proof_invariant u_invariant (")
    lines.append("    .clk                  (clk),")
    lines.append(f"    .entry_clocks         ({{{clocks}}}),")
    for end, suffix in (("q", ""), ("d", "_next")):
        lines.append(f"    .valid{suffix:<17}({state('original', 'valid_r', end)}),")
        lines.append(f"    .write_pending{suffix:<9}({state('original', 'write_pending_q', end)}),")
        lines.append(f"    .stage_candidate{suffix:<7}({state('original', 'stage_cand', end)}),")
        lines.append(f"    .here{suffix:<18}({state('original', 'here_q', end)}),")
        lines.append(f"    .partial{suffix:<15}({state('original', 'partial_q', end)}),")
        lines.append(f"    .mutant_here{suffix:<11}({state('mutant', 'here_q', end)}),")
        lines.append(f"    .mutant_partial{suffix:<8}({state('mutant', 'partial_q', end)}){',' if end == 'q' else ''}")
    lines.append("  );")
    lines.append("")

    lines.append("  always @* begin")
    for port in outputs:
        if port not in skipped_outputs:
            lines.append(f"    assert ({escaped('original.' + port)}== {escaped('mutant.' + port)});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(target, "w").write("\n".join(lines) + "\n")
    print(f"queue proof check: {len(outputs) - len(skipped_outputs)} outputs compared, {len(inputs)} inputs shared")


if len(sys.argv) not in (4, 5) or sys.argv[1] not in ("mutant", "check"):
    fail("usage: tests/queue_proof.py mutant SOURCE TARGET [CHANGE_FILE] | check STEPS_JSON TARGET")
if sys.argv[1] == "mutant":
    write_mutant(sys.argv[2], sys.argv[3], sys.argv[4] if len(sys.argv) == 5 else "")
else:
    write_check(sys.argv[2], sys.argv[3])
