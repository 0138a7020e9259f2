# ============================================================================
# Makefile
# Builds and runs the Murphi protocol models
# ============================================================================

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
BUILD   ?= build

# Each configuration is the model with some constants replaced
set = -e 's/^  $(1) *: [^;]*;/  $(1) : $(2);/'

MESSAGES_A0      := $(call set,HOLD_LIMIT,0)
MESSAGES_A0_HOLD := $(call set,HOLD_LIMIT,1)
MESSAGES_A1      := $(call set,LOOKUP_THRESHOLD,2) $(call set,TRACKER_DEPTH,4) $(call set,HOLD_LIMIT,2)

PIPELINE_A0      := $(call set,TRACKER_DEPTH,2) $(call set,RESULT_DEPTH,2)
PIPELINE_DRAIN   := $(call set,TRACKER_DEPTH,3) $(call set,RESULT_DEPTH,1)
PIPELINE_A1      := $(call set,LOOKUP_THRESHOLD,2) $(call set,TRACKER_DEPTH,4) $(call set,HOLD_LIMIT,2) \
                    $(call set,SPONTANEOUS_LIMIT,2) $(call set,REQUESTS,2)
PIPELINE_ECC     := $(call set,WAYS,1) $(call set,ERROR_LIMIT,1) $(call set,REQUESTS,2) \
                    $(call set,SPONTANEOUS_LIMIT,2)
PIPELINE_A0_HOLD := $(call set,HOLD_LIMIT,1)
PIPELINE_OVERRUN := $(PIPELINE_DRAIN) $(call set,RELEASE_GUARD,false)
PIPELINE_ERASE   := $(PIPELINE_ECC) $(call set,ERASE_CANCEL,false)

PASSING  := messages_a0 messages_a1 pipeline_a0 pipeline_drain pipeline_a1 pipeline_ecc
FAILING  := messages_a0_hold pipeline_a0_hold pipeline_overrun pipeline_erase

.PHONY: model clean $(PASSING) $(FAILING)

model: $(PASSING) $(FAILING)

# ----------------------------------------------------------------------------
# Build and run one configuration
#   $(1) name, $(2) model, $(3) sed expressions, $(4) deadlock detection
# ----------------------------------------------------------------------------

define verifier
	@mkdir -p $(BUILD)
	sed $(3) murphi/$(2).m > $(BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(4) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

messages_a0:
	$(call verifier,$@,fhc_messages,$(MESSAGES_A0),stuck)
	$(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -40 $(BUILD)/$@.log; exit 1; }
	@echo "$@: $$(grep -A2 'State Space' $(BUILD)/$@.log | tail -1)"

messages_a1:
	$(call verifier,$@,fhc_messages,$(MESSAGES_A1),stuck)
	$(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -40 $(BUILD)/$@.log; exit 1; }
	@echo "$@: $$(grep -A2 'State Space' $(BUILD)/$@.log | tail -1)"

pipeline_a0:
	$(call verifier,$@,fhc_slice_pipeline,$(PIPELINE_A0),stuttering)
	$(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -40 $(BUILD)/$@.log; exit 1; }
	@echo "$@: $$(grep -A2 'State Space' $(BUILD)/$@.log | tail -1)"

pipeline_drain:
	$(call verifier,$@,fhc_slice_pipeline,$(PIPELINE_DRAIN),stuttering)
	$(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -40 $(BUILD)/$@.log; exit 1; }
	@echo "$@: $$(grep -A2 'State Space' $(BUILD)/$@.log | tail -1)"

pipeline_a1:
	$(call verifier,$@,fhc_slice_pipeline,$(PIPELINE_A1),stuttering)
	$(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -40 $(BUILD)/$@.log; exit 1; }
	@echo "$@: $$(grep -A2 'State Space' $(BUILD)/$@.log | tail -1)"

pipeline_ecc:
	$(call verifier,$@,fhc_slice_pipeline,$(PIPELINE_ECC),stuttering)
	$(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -40 $(BUILD)/$@.log; exit 1; }
	@echo "$@: $$(grep -A2 'State Space' $(BUILD)/$@.log | tail -1)"

# ----------------------------------------------------------------------------
# A0 with HANDLE_INVALIDATE_HOLD must deadlock
# ----------------------------------------------------------------------------

messages_a0_hold:
	$(call verifier,$@,fhc_messages,$(MESSAGES_A0_HOLD),stuck)
	! $(BUILD)/$@ > $(BUILD)/$@.log 2>&1
	grep -q "deadlock" $(BUILD)/$@.log
	@echo "$@: deadlock found as expected"

pipeline_a0_hold:
	$(call verifier,$@,fhc_slice_pipeline,$(PIPELINE_A0_HOLD),stuttering)
	! $(BUILD)/$@ > $(BUILD)/$@.log 2>&1
	grep -q "deadlock" $(BUILD)/$@.log
	@echo "$@: deadlock found as expected"

# ----------------------------------------------------------------------------
# Without their guards the release drain and the internal erase must fail
# ----------------------------------------------------------------------------

pipeline_overrun:
	$(call verifier,$@,fhc_slice_pipeline,$(PIPELINE_OVERRUN),stuttering)
	! $(BUILD)/$@ > $(BUILD)/$@.log 2>&1
	grep -q "release register overwritten" $(BUILD)/$@.log
	@echo "$@: overrun found as expected"

pipeline_erase:
	$(call verifier,$@,fhc_slice_pipeline,$(PIPELINE_ERASE),stuttering)
	! $(BUILD)/$@ > $(BUILD)/$@.log 2>&1
	grep -q "lookup missed an entry" $(BUILD)/$@.log
	@echo "$@: lost fill found as expected"

clean:
	rm -rf $(BUILD)
