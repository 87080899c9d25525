include = "signoff/llc_bank_1250.limits.toml"
name = "llc_bank_1250"
# The grade's design file is design.json with the core clock at 800 ps and the grade's constraints; the RTL, the
# bench and its run list are the released ones.
design = "design_1250.json"
# The constraint audit runs on one thread: beside two other whole runs it passed 180 minutes on the grade (run 20).
patience = 6

# The 1.25 GHz grade is A0's RTL laid out for an 800 ps core clock, in a build folder of its own (make g1250-finish).
[vars]
build = "build"

[files]
synth = "$build/g1250/synth/llc_bank.v"
def = "$build/g1250/pnr/final.def"
gds = "$build/g1250/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/g1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g1250_shift.sdc"]

# FROZEN
# The grade drops into A0's 96 sites and under the chip's supply straps, so its ports, pin shapes and order, outline
# and power mesh are A0's. M8 and M9 carry only the mesh, with V7 and V8 its vias. Synthesis, the memories' places
# inside the outline, placement, the tree, the grid below M8 and the repairs are the grade's own.
[frozen]
start = "$build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the grade replaces A0 in the same sites, pins and supply straps; all inside the outline below M8 is its own"

# MACROS
# The kit's models of fakeram7_64x256 and fakeregfile_128x64 are empty or have the wrong ports.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["rs_req_addr[0]", "rs_req_addr[1]", "rs_req_addr[2]", "rs_req_addr[3]", "rs_req_addr[4]", "rs_req_addr[5]"]
reason = "the byte offset within a 64-byte line; the bank moves whole lines"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and the chains are stitched after the first placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and pass a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the chain ends reach scan_out, which only shift mode samples, on the chain's own clock, and the functional constraints only bound it against ring_clk"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_register_ring.u_config_crossing.request",
    "u_register_ring.u_config_crossing.acknowledge",
    "u_register_ring.u_counter_crossing.request",
    "u_register_ring.u_counter_crossing.acknowledge",
    "u_register_ring.resend_request",
]
reason = "request and acknowledge of the four-phase handshakes, and the core's request for a fresh register copy"

[[crossing]]
scheme = "qualified"
from = [
    "u_register_ring.u_config_crossing.launch_data",
    "u_register_ring.u_counter_crossing.launch_data",
]
reason = "held from the launch until the acknowledge returns, and captured through a clock gate opened by the synchronized request"

# POWER
[power]
mode = "func"
