TOP := llc_bank
BUILD := build
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
BENCH_DIR := $(BUILD)/bench
SIGNOFF_CONFIG := signoff/$(TOP).toml

RTL := $(sort $(wildcard rtl/*.v))
MODELS := $(sort $(wildcard models/*.v))
BENCH_SOURCES := tb/llc_tb_pkg.sv tb/llc_ref_model.sv tb/llc_scoreboard.sv tb/llc_array_model.sv tb/llc_ring_master.sv tb/llc_bank_tb.sv
BENCH_RUNS := workload latency core_reset ring_reset fill_evict partial_write subbank_stream backpressure ecc regring \
	refresh_deadline rowbuf_hazard
BENCH_TOP ?= llc_bank_tb
FUNC_SDC := constraints/func.sdc
FLOW_COMMON := flow/config.tcl flow/scan.tcl

include tools/tools.mk

.PHONY: all synth floorplan pdn place picture slack check model bench early signoff-ci ci signoff clean FORCE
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

$(SYNTH_DIR)/inputs.sha: $(RTL) $(FUNC_SDC) tools/synth.tcl FORCE
	$(stamp)
$(PNR_DIR)/floorplan.sha: $(SYNTH_DIR)/$(TOP).v flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/pdn.sha: $(PNR_DIR)/floorplan.def flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(PNR_DIR)/place.sha: $(PNR_DIR)/pdn.def flow/place.tcl $(FUNC_SDC) $(FLOW_COMMON) FORCE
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

picture: runs/$(TOP)_place.png

runs/$(TOP)_place.png: $(PNR_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ openroad -exit -no_init flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

# CHECKS
slack: $(PNR_DIR)/place.def
	python3 tests/check_slack.py $(PNR_DIR)/place_timing.rpt signoff/pending

check: $(PNR_DIR)/place.def
	CHECK_DEF=$(PNR_DIR)/place.def openroad -exit -no_init -no_splash tests/check_floorplan.tcl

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
		$(BENCH_DIR)/V$(BENCH_TOP) +test=$$run +period_ns=0.847 > $(BENCH_DIR)/$$run.log 2>&1; \
		if tail -n 1 $(BENCH_DIR)/$$run.log | grep -qx "BENCH PASS"; then echo "PASS $$run"; \
		else echo "FAIL $$run"; tail -n 5 $(BENCH_DIR)/$$run.log; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

# SIGN-OFF
early: $(PNR_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/place.def --out $(BUILD)/signoff_early

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

ci: signoff-ci place slack check early equiv

signoff: place
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(BENCH_DIR) $(BUILD)/equiv $(BUILD)/signoff_early $(BUILD)/signoff_ci $(BUILD)/signoff

# EQUIVALENCE
# The synthesized netlist and the netlist of the placed database are both proved against the RTL.
.PHONY: equiv

equiv: $(PNR_DIR)/place.def
	$(call equivalence,$(BUILD)/equiv,$(SYNTH_DIR)/$(TOP).v,$(PNR_DIR)/place.odb,$(FUNC_SDC),$(RTL))
