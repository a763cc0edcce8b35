RUMUR ?= rumur
MODEL_CC ?= gcc
BUILD ?= ../../build/murphi
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS = --deadlock-detection stuck --value-type int32_t --threads $(THREADS)
MODEL_CFLAGS = -O2 -mcx16

MODELS = eoc_messages eoc_buffer

.PHONY: all $(MODELS) counterexamples tools
.DELETE_ON_ERROR:

all: $(MODELS)

tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | tools $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m | tools
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run passes only with the verifier's own "No error found" inside the time limit
define run_model
	@timeout $(TIME_LIMIT) $(BUILD)/$(1).verifier > $(BUILD)/$(1).log 2>&1; \
	status=$$?; \
	echo "$(1): $$(grep -A2 'State Space Explored' $(BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//')"; \
	if [ $$status -eq 124 ]; then echo "$(1): stopped after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$(1).log; then \
	  grep -A2 'error trace for' $(BUILD)/$(1).log; echo "$(1): failed, see $(BUILD)/$(1).log"; exit 1; fi
endef

$(MODELS): %: $(BUILD)/%.verifier
	$(call run_model,$*)

# Each fault switch must give its own counterexample, and the buffer model with
# a latency above its limit must pass only with the group-number check.

define expect_failure
	@timeout $(TIME_LIMIT) $(BUILD)/$(1).verifier > $(BUILD)/$(1).log 2>&1; \
	if grep -q '$(2)' $(BUILD)/$(1).log; then echo "$(1): counterexample found ($(2))"; \
	else echo "$(1): expected counterexample ($(2)) not found"; exit 1; fi
endef

$(BUILD)/messages_present_from_sent.m: eoc_messages.m | $(BUILD)
	sed 's/BUILDER_USES_LIVE: true;/BUILDER_USES_LIVE: false;/' $< > $@

$(BUILD)/messages_short_flush.m: eoc_messages.m | $(BUILD)
	sed 's/FLUSH_COVERS_WIRE: true;/FLUSH_COVERS_WIRE: false;/' $< > $@

$(BUILD)/messages_late_truncation.m: eoc_messages.m | $(BUILD)
	sed 's/KEEP_DONE_SECTIONS: true;/KEEP_DONE_SECTIONS: false;/' $< > $@

$(BUILD)/buffer_overrun_unchecked.m: eoc_buffer.m | $(BUILD)
	sed -e 's/LATENCY: [0-9]*;/LATENCY: 6;/' -e 's/GROUP_CHECK: true;/GROUP_CHECK: false;/' $< > $@

$(BUILD)/buffer_overrun_checked.m: eoc_buffer.m | $(BUILD)
	sed -e 's/LATENCY: [0-9]*;/LATENCY: 6;/' $< > $@

$(BUILD)/buffer_limit_unchecked.m: eoc_buffer.m | $(BUILD)
	sed -e 's/LATENCY: [0-9]*;/LATENCY: 5;/' -e 's/GROUP_CHECK: true;/GROUP_CHECK: false;/' $< > $@

COUNTEREXAMPLES = messages_present_from_sent messages_short_flush messages_late_truncation \
	buffer_overrun_unchecked buffer_overrun_checked buffer_limit_unchecked

counterexamples: $(COUNTEREXAMPLES:%=$(BUILD)/%.verifier)
	$(call expect_failure,messages_present_from_sent,deadlock)
	$(call expect_failure,messages_short_flush,word from before the isolation after the flush)
	$(call expect_failure,messages_late_truncation,truncated mask wrong)
	$(call expect_failure,buffer_overrun_unchecked,expiry pointer never passes a held group)
	$(call run_model,buffer_overrun_checked)
	$(call run_model,buffer_limit_unchecked)
