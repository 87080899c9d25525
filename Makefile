TOP := llc_bank
BUILD := build
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
BENCH_DIR := $(BUILD)/bench
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 4

RTL := $(sort $(wildcard rtl/*.v))
MODELS := $(sort $(wildcard models/*.v))
BENCH_SOURCES := tb/llc_tb_pkg.sv tb/llc_ref_model.sv tb/llc_scoreboard.sv tb/llc_array_model.sv tb/llc_ring_master.sv tb/llc_bank_tb.sv
BENCH_RUNS := workload latency core_reset ring_reset fill_evict partial_write subbank_stream backpressure ecc regring \
	refresh_deadline rowbuf_hazard rowbuf_reuse rowbuf_error write_stream tier_stream
BENCH_TOP ?= llc_bank_tb
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
# Constraints that a grade's constraints source, for the stamps; empty for A0.
SDC_BASE ?=
# A speed grade's settings file (flow/g1250.tcl); empty for A0. The layout scripts read it from the environment.
FLOW_SETTINGS ?=
export FLOW_SETTINGS
FLOW_COMMON := flow/config.tcl flow/scan.tcl $(FLOW_SETTINGS)
# A layout whose signal pins the floorplan copies (A0's floorplan, for a grade); empty for A0.
PIN_REFERENCE ?=
export FLOW_PIN_REFERENCE = $(PIN_REFERENCE)
BACK_COMMON := $(FLOW_COMMON) flow/config_back.tcl flow/reports.tcl

include tools/tools.mk

.PHONY: all synth floorplan pdn place cts route finish picture congestion-map slack route-slack check check-final check-clock reset-sim \
	scan-sim model bench early signoff-ci ci signoff clean FORCE
.DELETE_ON_ERROR:

all: place

# STAMPS
# Each stage reruns when the content of its inputs changes, not their dates. A stamp holds the checksums of the
# inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha: $(RTL) $(FUNC_SDC) $(SDC_BASE) tools/synth.tcl FORCE
	$(stamp)
$(PNR_DIR)/floorplan.sha: $(SYNTH_DIR)/$(TOP).v flow/floorplan.tcl $(FLOW_COMMON) $(PIN_REFERENCE) FORCE
	$(stamp)
$(PNR_DIR)/pdn.sha: $(PNR_DIR)/floorplan.def flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/place.sha: $(PNR_DIR)/pdn.def flow/place.tcl $(PLACE_HOOKS) $(FUNC_SDC) $(SDC_BASE) $(FLOW_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/cts.sha: $(PNR_DIR)/place.def flow/cts.tcl flow/shift_hold.tcl $(CTS_HOOKS) $(FUNC_SDC) $(SHIFT_SDC) $(SDC_BASE) \
		$(BACK_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/route.sha: $(PNR_DIR)/cts.def flow/route.tcl $(ROUTE_HOOKS) $(FUNC_SDC) $(SDC_BASE) $(BACK_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/final.sha: $(PNR_DIR)/route.def flow/finish.tcl flow/gds_merge.py $(FUNC_SDC) $(SDC_BASE) $(BACK_COMMON) FORCE
	$(stamp)

FORCE:

# SYNTHESIS
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(RTL))
	@grep -h "cells" $(SYNTH_DIR)/stat.rpt | head -n 1

# LAYOUT
floorplan: $(PNR_DIR)/floorplan.def
pdn: $(PNR_DIR)/pdn.def
place: $(PNR_DIR)/place.def

$(PNR_DIR)/floorplan.def: $(PNR_DIR)/floorplan.sha
	$(call layout_stage,flow/floorplan.tcl,$(PNR_DIR),$(SYNTH_DIR)/$(TOP).v,$(PNR_DIR)/floorplan.log)
	@cat $(PNR_DIR)/outline.txt

$(PNR_DIR)/pdn.def: $(PNR_DIR)/pdn.sha
	$(call layout_stage,flow/pdn.tcl,$(PNR_DIR),,$(PNR_DIR)/pdn.log)

$(PNR_DIR)/place.def: $(PNR_DIR)/place.sha
	$(call layout_stage,flow/place.tcl,$(PNR_DIR),,$(PNR_DIR)/place.log)
	@cat $(PNR_DIR)/place_timing.rpt

cts: $(PNR_DIR)/cts.def
route: $(PNR_DIR)/route.def
finish: $(PNR_DIR)/final.def

$(PNR_DIR)/cts.def: $(PNR_DIR)/cts.sha
	$(call layout_stage,flow/cts.tcl,$(PNR_DIR),,$(PNR_DIR)/cts.log)
	$(call layout_stage,flow/shift_hold.tcl,$(PNR_DIR),,$(PNR_DIR)/shift_hold.log)
	@cat $(PNR_DIR)/cts_timing.rpt | head -n 9

$(PNR_DIR)/route.def: $(PNR_DIR)/route.sha
	$(call layout_stage,flow/route.tcl,$(PNR_DIR),,$(PNR_DIR)/route.log)
	@cat $(PNR_DIR)/route_summary.rpt

$(PNR_DIR)/final.def: $(PNR_DIR)/final.sha
	$(call layout_stage,flow/finish.tcl,$(PNR_DIR),,$(PNR_DIR)/finish.log)
	@cat $(PNR_DIR)/final_timing.rpt | head -n 9

picture: runs/$(TOP)_place.png

runs/$(TOP)_place.png: $(PNR_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ openroad -exit -no_init flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

# Congestion map of the global route, drawn from the router's guides.
congestion-map: $(PNR_DIR)/route.def flow/write_guides.tcl flow/congestion_map.py
	GUIDE_FILE=$(PNR_DIR)/route.guide $(call layout_stage,flow/write_guides.tcl,$(PNR_DIR),,$(PNR_DIR)/guides.log)
	$(PYTHON_EXE) flow/congestion_map.py $(PNR_DIR)/route.guide $(PNR_DIR)/route.def runs/$(TOP)_congestion.png

# CHECKS
slack: $(PNR_DIR)/place.def
	SLACK_PREFIX=$(SLACK_PREFIX) python3 tests/check_slack.py $(PNR_DIR)/place_timing.rpt signoff/pending

# Routed slack at SS on extracted wires and the router's violations, against the pending list.
route-slack: $(PNR_DIR)/final.def
	SLACK_PREFIX=$(SLACK_PREFIX) python3 tests/check_slack.py $(PNR_DIR)/final_timing.rpt signoff/pending routed \
		$(PNR_DIR)/route_summary.rpt

# Floorplan and scan targets, on the placed design in CI and on the finished one at sign-off.
CHECK_STAGE ?= place
check: $(PNR_DIR)/$(CHECK_STAGE).def
	CHECK_DEF=$(PNR_DIR)/$(CHECK_STAGE).def openroad -exit -no_init -no_splash tests/check_floorplan.tcl

# Skew, clock transition and SLVT share on the finished layout, timed on its extracted parasitics.
check-clock: $(PNR_DIR)/final.def
	CHECK_DEF=$(PNR_DIR)/final.def CHECK_SPEF=$(PNR_DIR)/final.spef openroad -exit -no_init -no_splash tests/check_clock.tcl

# No control output unknown after reset, on the RTL and on the synthesized netlist.
reset-sim: $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(BUILD)/reset_rtl
	printf '%s\n' $(RTL) $(MODELS) > $(BUILD)/reset_rtl/files.f
	$(call gate_sim,tests/reset_x_tb.sv,$(BUILD)/reset_rtl/files.f,$(BUILD)/reset_rtl)
	python3 tests/gate_models.py $(SYNTH_DIR)/$(TOP).v $(BUILD)/reset_synth
	$(call gate_sim,tests/reset_x_tb.sv,$(BUILD)/reset_synth/files.f,$(BUILD)/reset_synth)

# Every chain shifted at 100 MHz on both clocks, on the netlist of the finished database.
scan-sim: $(PNR_DIR)/final.def
	@mkdir -p $(BUILD)/scan_sim
	$(call layout_netlist,$(PNR_DIR)/final.odb,$(BUILD)/scan_sim/final.v,$(BUILD)/scan_sim/netlist.log)
	python3 tests/gate_models.py $(BUILD)/scan_sim/final.v $(BUILD)/scan_sim
	python3 tests/scan_chain_args.py $(PNR_DIR)/scan_chains.txt $(BUILD)/scan_sim/final.v > $(BUILD)/scan_sim/plusargs
	$(call gate_sim,tests/scan_shift_tb.sv,$(BUILD)/scan_sim/files.f,$(BUILD)/scan_sim,$$(cat $(BUILD)/scan_sim/plusargs))

model:
	@if [ -f model/Makefile ]; then $(MAKE) -C model; \
	elif [ -f model/model.mk ]; then $(MAKE) -f model/model.mk; \
	else echo "model: no model/Makefile or model/model.mk"; exit 1; fi

$(BENCH_DIR)/V$(BENCH_TOP): $(BENCH_SOURCES) $(RTL) $(MODELS)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR) -j 4 \
		$(BENCH_SOURCES) $(RTL) $(MODELS) > $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/V$(BENCH_TOP)
	@failed=0; for run in $(BENCH_RUNS); do \
		$(BENCH_DIR)/V$(BENCH_TOP) +test=$$run +period_ns=0.847 > $(BENCH_DIR)/$$run.log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(BENCH_DIR)/$$run.log \
			&& ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.log; then \
			echo "PASS $$run"; \
		else echo "FAIL $$run"; tail -n 5 $(BENCH_DIR)/$$run.log; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

# SIGN-OFF
early: $(PNR_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/place.def --out $(BUILD)/signoff_early

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

ci: signoff-ci queue-proof plru-proof reset-sim place slack check early finish route-slack scan-sim equiv eco-check eco-equiv \
	release-check g1250-ci

# The whole sign-off on the finished layout, then the project's own checks. Every step runs, and the target fails
# if any of them failed.
signoff: finish
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff || failed=1; \
	for target in route-slack check-final check-clock scan-sim reset-sim; do \
		$(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	test $$failed -eq 0

check-final: $(PNR_DIR)/final.def
	$(MAKE) --no-print-directory check CHECK_STAGE=final

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(BENCH_DIR) $(BUILD)/equiv $(BUILD)/signoff_early $(BUILD)/signoff_ci $(BUILD)/signoff

# EQUIVALENCE
# The synthesized netlist and the netlist of the placed database are both proved against the RTL.
.PHONY: equiv

equiv: $(PNR_DIR)/final.def
	$(call equivalence,$(BUILD)/equiv,$(SYNTH_DIR)/$(TOP).v,$(PNR_DIR)/final.odb,$(FUNC_SDC),$(RTL))

# MUTANT PROOF
# Mutant 95 of the sign-off draw, valid_q[8] stuck at 1 in the request queue's g_entry[8].data_arrives, is proved to
# change no output of the queue. QUEUE_CHANGE names a file with another change to try in its place.
.PHONY: queue-proof

QUEUE_PROOF_DIR := $(BUILD)/queue_proof
QUEUE_CHANGE ?=

queue-proof:
	@rm -rf $(QUEUE_PROOF_DIR)
	@mkdir -p $(QUEUE_PROOF_DIR)
	python3 tests/queue_proof.py mutant rtl/llc_request_queue.v $(QUEUE_PROOF_DIR)/llc_request_queue_mutant.v $(QUEUE_CHANGE)
	PROOF_DIR=$(QUEUE_PROOF_DIR) yosys -q -l $(QUEUE_PROOF_DIR)/steps.log -c tests/queue_proof_steps.tcl
	python3 tests/queue_proof.py check $(QUEUE_PROOF_DIR)/steps.json $(QUEUE_PROOF_DIR)/queue_proof_check.sv
	cp tests/queue_proof.sby tests/queue_proof_invariant.sv $(QUEUE_PROOF_DIR)/
	cd $(QUEUE_PROOF_DIR) && sby -f queue_proof.sby > sby.log 2>&1 || { grep -v Warning sby.log | tail -n 12; exit 1; }
	@grep "DONE" $(QUEUE_PROOF_DIR)/sby.log

# B0 ECO
# B0 is repaired from A0's finished database for its own hold and transition limits, then filled and streamed by the
# finishing stage, and timed at SS and FF. A0's database is a plain prerequisite, not a stamp, so that a copy of A0's
# layout is not laid out again.
.PHONY: eco eco-check eco-equiv

ECO_DIR := $(BUILD)/eco
ECO_SDC := constraints/b0_func.sdc constraints/b0_shift.sdc constraints/shift.sdc $(FUNC_SDC)
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
ECO_LEF := $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram7_64x256.lef \
	$(KIT_LEF)/fakeregfile_128x64.lef

eco: $(ECO_DIR)/final.def

$(PNR_DIR)/final.odb:
	$(MAKE) --no-print-directory finish

$(ECO_DIR)/final.def: $(PNR_DIR)/final.odb eco/eco.tcl eco/report.tcl eco/modes.tcl $(ECO_HOOKS) $(ECO_SDC) $(BACK_COMMON) \
		flow/finish.tcl flow/gds_merge.py
	@mkdir -p $(ECO_DIR)
	$(call eco_stage,eco/eco.tcl,$(ECO_DIR),$(PNR_DIR),$(ECO_DIR)/eco.log)
	@cat $(ECO_DIR)/route_summary.rpt
	$(call layout_stage,flow/finish.tcl,$(ECO_DIR),,$(ECO_DIR)/finish.log)
	FLOW_CORNER=slow $(call layout_stage,eco/report.tcl,$(ECO_DIR),,$(ECO_DIR)/report_slow.log)
	FLOW_CORNER=fast $(call layout_stage,eco/report.tcl,$(ECO_DIR),,$(ECO_DIR)/report_fast.log)
	@head -n 12 $(ECO_DIR)/b0_slow_timing.rpt $(ECO_DIR)/b0_fast_timing.rpt
	@head -n 1 $(ECO_DIR)/b0_slow_shift_timing.rpt $(ECO_DIR)/b0_fast_shift_timing.rpt

# The whole sign-off of B0 on its finished layout, then the ECO's own checks and B0's equivalence with A0's RTL. Every
# step runs, and the target fails if any of them failed.
.PHONY: signoff-b0
SIGNOFF_B0_CONFIG := signoff/$(TOP)_b0.toml

signoff-b0: $(ECO_DIR)/final.def
	@failed=0; \
	signoff run $(SIGNOFF_B0_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff_b0 || failed=1; \
	for target in eco-check eco-check-clock eco-equiv; do \
		$(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	test $$failed -eq 0

# Instances touched and hold-buffer area, against A0's finished layout.
eco-check: $(ECO_DIR)/final.def
	@failed=0; \
	python3 tests/check_eco_touched.py $(PNR_DIR)/final.def $(ECO_DIR)/final.def $(ECO_LEF) || failed=1; \
	python3 tests/check_eco_hold_area.py $(PNR_DIR)/final.def $(ECO_DIR)/final.def $(ECO_LEF) || failed=1; \
	test $$failed -eq 0

# Skew, clock transition and SLVT share of B0, under B0's functional constraints.
.PHONY: eco-check-clock
eco-check-clock: $(ECO_DIR)/final.def
	CHECK_DEF=$(ECO_DIR)/final.def CHECK_SPEF=$(ECO_DIR)/final.spef CHECK_SDC=constraints/b0_func.sdc \
		openroad -exit -no_init -no_splash tests/check_clock.tcl

# Where the ECO changed cells, drawn over the outline and the memories.
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final.def flow/eco_picture.py tests/eco_layout.py
	$(PYTHON_EXE) flow/eco_picture.py $(PNR_DIR)/final.def $(ECO_DIR)/final.def runs/$(TOP)_b0_eco.png $(ECO_LEF)

# A0's and B0's finished layouts against release 1.5's digests (runs/release-1.5-digests.txt): the DEFs byte for
# byte, the GDS files but for their write dates. The grade's are checked by g1250-ci.
RELEASE_DIGESTS := runs/release-1.5-digests.txt
.PHONY: release-check
release-check: $(PNR_DIR)/final.def $(ECO_DIR)/final.def
	python3 tests/layout_digest.py check $(RELEASE_DIGESTS) a0_def=$(PNR_DIR)/final.def \
		a0_gds=$(PNR_DIR)/final.gds b0_def=$(ECO_DIR)/final.def b0_gds=$(ECO_DIR)/final.gds

# B0's netlist against A0's RTL and synthesized netlist.
eco-equiv: $(ECO_DIR)/final.def
	$(call equivalence,$(BUILD)/eco_equiv,$(SYNTH_DIR)/$(TOP).v,$(ECO_DIR)/final.odb,$(FUNC_SDC),$(RTL))

# HAND-OFF VIEWS
# Each revision's views are written from its routed database and read back by the kind of tool that takes them: the
# LEF by the router, the timing models, netlist, SPEF and constraints by the timer, and the GDS by KLayout. They depend
# on the database's final files alone, so a hand-off never starts a layout run or the ECO.
.PHONY: handoff handoff-a0 handoff-b0 handoff-g1250

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_B0_DATABASE := $(BUILD)/eco
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# $(1) log of a read-back; its figures and misses are shown, or its last lines if it printed none
handoff_shown = grep -E '^(FIGURE|MISS|CHECK)' $(1) || tail -n 20 $(1)

handoff: handoff-a0 handoff-b0 handoff-g1250

# $(1) target suffix, $(2) revision, $(3) database folder, $(4) path prefix of the mode constraints, $(5) limits,
# $(6) target that builds the database
define handoff_revision
HANDOFF_$(2)_VIEWS := $(addprefix $(HANDOFF_DIR)/$(2)/,$(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc) \
	$(notdir $(5)))
HANDOFF_$(2)_CHECKS := $(addprefix $(HANDOFF_DIR)/$(2)/readback/,gds.pass lef.pass spef.pass \
	$(foreach corner,$(HANDOFF_CORNERS),liberty_$(corner).pass) $(foreach mode,$(HANDOFF_MODES),sdc_$(mode).pass))

handoff-$(1): $$(HANDOFF_$(2)_VIEWS) $$(HANDOFF_$(2)_CHECKS)
	@echo "handoff $(2): views in $(HANDOFF_DIR)/$(2), every read-back passed"

$(3)/final.%:
	@echo "handoff $(2): $$@ is missing, and the hand-off does not build it (make $(6) does)"; exit 1

# COPIES
$(addprefix $(HANDOFF_DIR)/$(2)/$(TOP).,gds v spef): $(HANDOFF_DIR)/$(2)/$(TOP).%: $(3)/final.%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(2)/$(notdir $(5)): $(5)
	@mkdir -p $$(@D)
	cp $$< $$@

# ABSTRACT AND DATABASE FIGURES
$(HANDOFF_DIR)/$(2)/$(TOP).lef: $(3)/final.odb flow/handoff_lef.tcl flow/config.tcl
	@mkdir -p $$(@D)/readback
	HANDOFF_DATABASE=$(3) HANDOFF_LEF=$$@ HANDOFF_FIGURES=$$(@D)/readback/database.txt \
		$$(call layout_script,flow/handoff_lef.tcl,$$(@D)/readback/lef_write.log)

$(HANDOFF_DIR)/$(2)/readback/database.txt: $(HANDOFF_DIR)/$(2)/$(TOP).lef ;

# CONSTRAINTS
$(HANDOFF_DIR)/$(2)/$(TOP)_%.sdc: $(4)%.sdc $(wildcard $(dir $(4))*.sdc) $(3)/final.odb $(3)/final.spef \
		flow/handoff_sdc.tcl flow/config.tcl
	@mkdir -p $$(@D)/readback
	HANDOFF_DATABASE=$(3) HANDOFF_SDC=$$< HANDOFF_OUTPUT=$$@ \
		$$(call layout_script,flow/handoff_sdc.tcl,$$(@D)/readback/sdc_$$*_write.log)

# TIMING MODELS
# The model writer would count the clock port's driving cell into every arc, so the models take the functional
# constraints without their set_driving_cell lines.
$(HANDOFF_DIR)/$(2)/readback/model.sdc: $(HANDOFF_DIR)/$(2)/$(TOP)_func.sdc
	grep -v '^set_driving_cell' $$< > $$@

$(HANDOFF_DIR)/$(2)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(2)/readback/model.sdc $(3)/final.odb $(3)/final.spef \
		flow/handoff_model.tcl flow/config.tcl flow/config_back.tcl $(PLACE_HOOKS)
	HANDOFF_DATABASE=$(3) HANDOFF_CORNER=$$* HANDOFF_SDC=$$< HANDOFF_LIBRARY=$(TOP)_$(1)_$$* HANDOFF_MODEL=$$@ \
		$$(call layout_script,flow/handoff_model.tcl,$$(@D)/readback/model_$$*_write.log)

# READ-BACKS
$(HANDOFF_DIR)/$(2)/readback/lef.pass: $(HANDOFF_DIR)/$(2)/$(TOP).lef $(HANDOFF_DIR)/$(2)/readback/database.txt \
		tests/handoff_lef.tcl tests/handoff_checks.tcl
	HANDOFF_LEF=$$< HANDOFF_FIGURES=$$(@D)/database.txt $$(call layout_script,tests/handoff_lef.tcl,$$(@D)/lef.log)
	@$$(call handoff_shown,$$(@D)/lef.log)
	@touch $$@

$(HANDOFF_DIR)/$(2)/readback/liberty_%.pass: $(HANDOFF_DIR)/$(2)/$(TOP)_%.lib $(HANDOFF_DIR)/$(2)/readback/database.txt \
		tests/handoff_liberty.tcl tests/handoff_checks.tcl
	HANDOFF_MODEL=$$< HANDOFF_LIBRARY=$(TOP)_$(1)_$$* HANDOFF_FIGURES=$$(@D)/database.txt \
		sta -no_init -exit tests/handoff_liberty.tcl > $$(@D)/liberty_$$*.log 2>&1 \
		|| { $$(call handoff_shown,$$(@D)/liberty_$$*.log); exit 1; }
	@$$(call handoff_shown,$$(@D)/liberty_$$*.log)
	@touch $$@

$(HANDOFF_DIR)/$(2)/readback/spef.pass: $(HANDOFF_DIR)/$(2)/$(TOP).v $(HANDOFF_DIR)/$(2)/$(TOP).spef \
		$(HANDOFF_DIR)/$(2)/readback/database.txt tests/handoff_spef.tcl tests/handoff_checks.tcl
	HANDOFF_NETLIST=$$< HANDOFF_SPEF=$$(word 2,$$^) HANDOFF_FIGURES=$$(@D)/database.txt \
		sta -no_init -exit tests/handoff_spef.tcl > $$(@D)/spef.log 2>&1 \
		|| { $$(call handoff_shown,$$(@D)/spef.log); exit 1; }
	@$$(call handoff_shown,$$(@D)/spef.log)
	@touch $$@

$(HANDOFF_DIR)/$(2)/readback/sdc_%.pass: $(HANDOFF_DIR)/$(2)/$(TOP)_%.sdc $(HANDOFF_DIR)/$(2)/$(TOP).v \
		$(HANDOFF_DIR)/$(2)/readback/database.txt tests/handoff_sdc.tcl tests/handoff_checks.tcl
	HANDOFF_SDC=$$< HANDOFF_NETLIST=$$(word 2,$$^) HANDOFF_FIGURES=$$(@D)/database.txt \
		sta -no_init -exit tests/handoff_sdc.tcl > $$(@D)/sdc_$$*.log 2>&1 \
		|| { $$(call handoff_shown,$$(@D)/sdc_$$*.log); exit 1; }
	@$$(call handoff_shown,$$(@D)/sdc_$$*.log)
	@touch $$@

$(HANDOFF_DIR)/$(2)/readback/gds.pass: $(HANDOFF_DIR)/$(2)/$(TOP).gds $(HANDOFF_DIR)/$(2)/readback/database.txt \
		tests/handoff_gds.py
	$$(PYTHON_EXE) tests/handoff_gds.py $$< $$(@D)/database.txt > $$(@D)/gds.log 2>&1 \
		|| { $$(call handoff_shown,$$(@D)/gds.log); exit 1; }
	@$$(call handoff_shown,$$(@D)/gds.log)
	@touch $$@
endef

$(eval $(call handoff_revision,a0,A0,$(PNR_DIR),constraints/,signoff/$(TOP).limits.toml,finish))
$(eval $(call handoff_revision,b0,B0,$(HANDOFF_B0_DATABASE),constraints/b0_,signoff/$(TOP)_b0.limits.toml,eco))
$(eval $(call handoff_revision,g1250,G1250,$(BUILD)/g1250/pnr,constraints/g1250_,signoff/$(TOP)_1250.limits.toml,g1250-finish))

# The grade drops into A0's sites: its abstract has A0's size, pins and keep-out obstructions.
handoff-g1250: $(HANDOFF_DIR)/G1250/readback/lef_compare.pass

$(HANDOFF_DIR)/G1250/readback/lef_compare.pass: $(HANDOFF_DIR)/A0/$(TOP).lef $(HANDOFF_DIR)/G1250/$(TOP).lef tests/compare_lef.py
	python3 tests/compare_lef.py $(HANDOFF_DIR)/A0/$(TOP).lef $(HANDOFF_DIR)/G1250/$(TOP).lef > $(@D)/lef_compare.log 2>&1 \
		|| { $(call handoff_shown,$(@D)/lef_compare.log); exit 1; }
	@$(call handoff_shown,$(@D)/lef_compare.log)
	@touch $@

# PSEUDO-LRU MUTANT PROOF
# Mutant 24 of the sign-off draw, sweep_row[6] stuck at 0 in the pseudo-LRU write address, is proved to change no
# output of the tag pipe. PLRU_CHANGE names a file with another change to try in its place. Every task must end in a
# passed induction step, so that a bounded or undecided answer fails the target.
.PHONY: plru-proof

PLRU_PROOF_DIR := $(BUILD)/plru_proof
PLRU_PROOF_TASKS := lemma_pushed lemma_slot lemma_held lemma_macro lemma_kept syndrome_loaded syndrome_kept state sets sets_kept \
	sets_pushed outputs
PLRU_CHANGE ?=

plru-proof:
	@rm -rf $(PLRU_PROOF_DIR)
	@mkdir -p $(PLRU_PROOF_DIR)
	python3 tests/plru_proof.py mutant rtl/llc_plru.v $(PLRU_PROOF_DIR)/llc_plru_mutant.v $(PLRU_CHANGE)
	PROOF_DIR=$(PLRU_PROOF_DIR) yosys -q -l $(PLRU_PROOF_DIR)/steps.log -c tests/plru_proof_steps.tcl
	python3 tests/plru_proof.py check $(PLRU_PROOF_DIR)/steps.json $(PLRU_PROOF_DIR)/plru_proof_check.sv
	cp tests/plru_proof.sby tests/plru_proof_invariant.sv rtl/llc_secded40_enc.v $(PLRU_PROOF_DIR)/
	cd $(PLRU_PROOF_DIR) && sby -j 4 -f plru_proof.sby > sby.log 2>&1 || { grep -E 'DONE|failed assertion' sby.log; exit 1; }
	@for task in $(PLRU_PROOF_TASKS); do \
		grep -q "\[plru_proof_$$task\] summary: engine_0 (smtbmc yices) returned pass for induction" $(PLRU_PROOF_DIR)/sby.log \
			&& grep -q "\[plru_proof_$$task\] DONE (PASS, rc=0)" $(PLRU_PROOF_DIR)/sby.log \
			|| { echo "PLRU PROOF FAIL task $$task has no passed induction step"; exit 1; }; \
	done
	@grep "DONE" $(PLRU_PROOF_DIR)/sby.log

# 1.25 GHZ GRADE
# llc_bank_1250 is A0's RTL built for an 800 ps core clock on A0's outline, pins, memories and M8/M9 mesh. Every A0
# target runs for it as g1250-TARGET, in a build folder of its own, with the grade's constraints and settings
# (flow/g1250.tcl). Own pending rows for the grade start with g1250_.
.PHONY: g1250-ci signoff-1250

G1250_BUILD := $(BUILD)/g1250
G1250_MAKE = $(MAKE) --no-print-directory BUILD=$(G1250_BUILD) FUNC_SDC=constraints/g1250_func.sdc \
	SHIFT_SDC=constraints/g1250_shift.sdc SDC_BASE="constraints/func.sdc constraints/shift.sdc" \
	FLOW_SETTINGS=flow/g1250.tcl PIN_REFERENCE=$(PNR_DIR)/floorplan.def SLACK_PREFIX=g1250_

g1250-%: $(PNR_DIR)/floorplan.def FORCE
	$(G1250_MAKE) $*

# In CI: the grade to a routed database, its routed slack, and its netlist proved equal to the RTL.
g1250-ci: $(PNR_DIR)/floorplan.def
	$(G1250_MAKE) finish route-slack equiv
	python3 tests/layout_digest.py check $(RELEASE_DIGESTS) g1250_def=$(G1250_BUILD)/pnr/final.def \
		g1250_gds=$(G1250_BUILD)/pnr/final.gds

# The whole sign-off of the grade, against A0's finished layout for its frozen outline, pins and mesh, then the
# project's own checks on the grade. Every step runs, and the target fails if any of them failed.
SIGNOFF_1250_CONFIG := signoff/$(TOP)_1250.toml

signoff-1250: $(PNR_DIR)/final.def g1250-finish
	@failed=0; \
	signoff run $(SIGNOFF_1250_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record --out $(G1250_BUILD)/signoff \
		|| failed=1; \
	for target in route-slack check-final check-clock scan-sim reset-sim; do \
		$(G1250_MAKE) $$target || failed=1; \
	done; \
	test $$failed -eq 0
