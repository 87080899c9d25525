SYNTHESIS := gatesyn
LAYOUT := laypnr
TOOL_THREADS ?= 8

# SYNTHESIS
# $(1) output folder, $(2) constraints, $(3) RTL files
synthesize = SYNTH_THREADS=$(TOOL_THREADS) $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	|| { tail -n 20 $(1)/synth.log; exit 1; }

# LAYOUT
# $(1) stage script, $(2) build folder, $(3) netlist, $(4) log file
# Hooks that each stage sources, for its stamp
PLACE_HOOKS := tools/signoff_aim.tcl tools/estimates.tcl
CTS_HOOKS := tools/signoff_aim.tcl tools/estimates.tcl tools/cts_options.tcl
ROUTE_HOOKS := tools/signoff_aim.tcl tools/estimates.tcl tools/route_repair.tcl
LAYOUT_HOOKS := FLOW_CONSTRAINTS_HOOK=tools/signoff_aim.tcl FLOW_ESTIMATES_HOOK=tools/estimates.tcl \
	FLOW_CTS_HOOK=tools/cts_options.tcl FLOW_ROUTE_HOOK=tools/route_repair.tcl
layout_stage = FLOW_BUILD_DIR=$(2) FLOW_NETLIST=$(3) FLOW_THREADS=$(TOOL_THREADS) $(LAYOUT_HOOKS) \
	$(LAYOUT) -exit $(1) > $(4) 2>&1 \
	|| { tail -n 20 $(4); exit 1; }

tool-versions:
	@$(SYNTHESIS) --version
	@$(LAYOUT) --version

# EQUIVALENCE
# $(1) work folder, $(2) synthesized netlist, $(3) layout database, $(4) constraints, $(5) RTL files
equivalence = EQUIV_THREADS=$(TOOL_THREADS) tools/equiv.sh $(1) $(2) $(3) $(4) $(5)

# SIMULATION
# $(1) testbench, $(2) file list, $(3) build folder, $(4) plusargs
gate_sim = tools/gate_sim.sh $(1) $(2) $(3) $(4)

# NETLIST FROM A LAYOUT DATABASE
# $(1) database, $(2) netlist file, $(3) log file
layout_netlist = NETLIST_DB=$(1) NETLIST_FILE=$(2) FLOW_THREADS=$(TOOL_THREADS) $(LAYOUT) -exit flow/write_netlist.tcl \
	> $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

# ECO
# $(1) stage script, $(2) build folder, $(3) folder of the start database, $(4) log file
ECO_HOOKS := tools/signoff_aim.tcl tools/eco_repair.tcl
eco_stage = FLOW_ECO_START=$(3) FLOW_ECO_HOOK=tools/eco_repair.tcl $(call layout_stage,$(1),$(2),,$(4))

# LAYOUT SCRIPT
# $(1) script, $(2) log file; the script takes its inputs from variables set in the environment ahead of the call
layout_script = FLOW_THREADS=$(TOOL_THREADS) $(LAYOUT_HOOKS) $(LAYOUT) -exit $(1) > $(2) 2>&1 \
	|| { tail -n 20 $(2); exit 1; }
