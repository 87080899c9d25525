BUILD ?= ../build/model
THREADS ?= 4
SECONDS_LIMIT := 300

MODELS := ring_protocol tag_pipeline
RING_SWITCHES := VICTIM_ORDER KEEP_MODIFIED RETIRE_AT_COMPLETION
TAG_SWITCHES := INFLIGHT_BYPASS FULL_STALL ROWBUF_PENDING

# Property that each model must break once its switch is turned off
EXPECT_VICTIM_ORDER := invariant "every line in the bank holds its last written value" failed
EXPECT_KEEP_MODIFIED := invariant "memory is stale only while exactly one modified copy exists" failed
EXPECT_RETIRE_AT_COMPLETION := invariant "memory is stale only while exactly one modified copy exists" failed
EXPECT_INFLIGHT_BYPASS := lookup missed the newest tag state
EXPECT_FULL_STALL := tag update lost on a full queue
EXPECT_ROWBUF_PENDING := invariant "a valid row-buffer entry holds the line in the array" failed

RUMUR := rumur --threads $(THREADS) --deadlock-detection stuck --colour off
CC_MODEL := cc -O2 -mcx16

PASS := $(MODELS:%=$(BUILD)/%.pass)
FAIL := $(RING_SWITCHES:%=$(BUILD)/ring_protocol-%.fail) $(TAG_SWITCHES:%=$(BUILD)/tag_pipeline-%.fail)

.PHONY: all clean
.DELETE_ON_ERROR:

all: $(PASS) $(FAIL)
	@for log in $(MODELS:%=$(BUILD)/%.log); do echo "$$log:"; grep -E '^[[:space:]]+[0-9]+ states, ' $$log; done

$(BUILD):
	mkdir -p $@

# MODELS AS WRITTEN

$(BUILD)/%.pass: %.m | $(BUILD)
	@command -v rumur > /dev/null || { echo "rumur is not installed"; exit 1; }
	$(RUMUR) --output $(BUILD)/$*.c $<
	$(CC_MODEL) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(SECONDS_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; echo "$*: failed or ran past $(SECONDS_LIMIT) s"; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	touch $@

# SWITCH VARIANTS, EACH MUST FAIL ON ITS OWN PROPERTY

$(BUILD)/ring_protocol-%.fail: ring_protocol.m | $(BUILD)
	$(call run_variant,ring_protocol,$*)

$(BUILD)/tag_pipeline-%.fail: tag_pipeline.m | $(BUILD)
	$(call run_variant,tag_pipeline,$*)

define run_variant
	@command -v rumur > /dev/null || { echo "rumur is not installed"; exit 1; }
	sed 's/^  $(2): true;/  $(2): false;/' $(1).m > $(BUILD)/$(1)-$(2).m
	test "$$(grep -c '^  $(2): false;' $(BUILD)/$(1)-$(2).m)" = 1
	$(RUMUR) --output $(BUILD)/$(1)-$(2).c $(BUILD)/$(1)-$(2).m
	$(CC_MODEL) -o $(BUILD)/$(1)-$(2) $(BUILD)/$(1)-$(2).c -lpthread
	status=0; timeout $(SECONDS_LIMIT) $(BUILD)/$(1)-$(2) > $(BUILD)/$(1)-$(2).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "$(1) with $(2) off: expected a counterexample, exit $$status"; exit 1; fi
	grep -qF '$(EXPECT_$(2))' $(BUILD)/$(1)-$(2).log || { echo "$(1) with $(2) off failed on another property"; grep -E 'failed|error' $(BUILD)/$(1)-$(2).log; exit 1; }
	@echo '$(1) with $(2) off: $(EXPECT_$(2))'
	touch $@
endef

clean:
	rm -rf $(BUILD)
