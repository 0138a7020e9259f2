# ============================================================================
# bad_cases.mk
# Slice testbench checks seen to fail on bad RTL
# ============================================================================

# Run from the checkout: make -f tb/slice/bad_cases.mk. Each case copies rtl/
# and tb/ of its source tree to its own folder, applies its patch there and
# expects the named check to fail the run. The A1 cases read the A1 tree,
# which make a1-tree builds.

SHELL := /bin/bash
BUILD ?= build

include tools/tools.mk

CASES_DIR := $(BUILD)/bad_cases/fhc_slice
A1_TREE   := $(BUILD)/a1/tree
CASES     := victim_order_set victim_order_other_set a1_hold_release a1_allocation

source_victim_order_set       := .
source_victim_order_other_set := .
source_a1_hold_release        := $(A1_TREE)
source_a1_allocation          := $(A1_TREE)

plusargs_victim_order_set       := +test=replace
plusargs_victim_order_other_set := +test=replace
plusargs_a1_hold_release        := +test=a1_tracker +a1
plusargs_a1_allocation          := +test=a1_tracker +a1

message_victim_order_set       := victim order: round [0-9]*, set 44:
message_victim_order_other_set := victim order: round [0-9]*, set 211:
message_a1_hold_release        := hold release, second hold first: 13 misses taken
message_a1_allocation          := A1 allocation: lookup [0-9]* accepted with 2 entries free

.PHONY: slice-bad-cases $(CASES)

slice-bad-cases: $(CASES)

$(CASES):
	test -d $(source_$@)/rtl && test -d $(source_$@)/tb
	rm -rf $(CASES_DIR)/$@
	mkdir -p $(CASES_DIR)/$@
	cp -r $(source_$@)/rtl $(source_$@)/tb $(CASES_DIR)/$@/
	patch -s -p1 -d $(CASES_DIR)/$@ < tb/slice/bad_cases/$@.patch
	cd $(CASES_DIR)/$@ && ! $(call run_sim,tb/slice/fhc_slice_tb.f,fhc_slice_tb,1,$(plusargs_$@),bench.log)
	grep -q "^BENCH FAIL" $(CASES_DIR)/$@/bench.log
	grep -q "ERROR .*$(message_$@)" $(CASES_DIR)/$@/bench.log
	@grep -m 1 "ERROR .*$(message_$@)" $(CASES_DIR)/$@/bench.log
	@echo "$@: failed as expected"
