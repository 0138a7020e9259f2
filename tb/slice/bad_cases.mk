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
CASES     += victim_order_idle_row ecc_tag_bit_position ecc_tag_double_scrubbed ecc_tag_triple_as_single
CASES     += ecc_data_bit_position ecc_data_double_as_single

source_victim_order_set       := .
source_victim_order_other_set := .
source_a1_hold_release        := $(A1_TREE)
source_a1_allocation          := $(A1_TREE)
source_victim_order_idle_row     := .
source_ecc_tag_bit_position      := .
source_ecc_tag_double_scrubbed   := .
source_ecc_tag_triple_as_single  := .
source_ecc_data_bit_position     := .
source_ecc_data_double_as_single := .

plusargs_victim_order_set       := +test=replace
plusargs_victim_order_other_set := +test=replace
plusargs_a1_hold_release        := +test=a1_tracker +a1
plusargs_a1_allocation          := +test=a1_tracker +a1
plusargs_victim_order_idle_row     := +test=replace
plusargs_ecc_tag_bit_position      := +test=ecc_tag
plusargs_ecc_tag_double_scrubbed   := +test=ecc_tag
plusargs_ecc_tag_triple_as_single  := +test=ecc_tag
plusargs_ecc_data_bit_position     := +test=ecc_data
plusargs_ecc_data_double_as_single := +test=ecc_data

message_victim_order_set       := victim order: round [0-9]*, set 44:
message_victim_order_other_set := victim order: round [0-9]*, set 211:
message_a1_hold_release        := hold release, second hold first: 13 misses taken
message_a1_allocation          := A1 allocation: lookup [0-9]* accepted with 2 entries free
message_victim_order_idle_row     := victim order after other sets and an update without a hit: round [0-9]*, set 211:
message_ecc_tag_bit_position      := single tag error in bit 26 of way 0: missed
message_ecc_tag_double_scrubbed   := double tag error of syndrome [0-9]*, way 0: 1 notices, 2 uncorrectable
message_ecc_tag_triple_as_single  := triple tag error of syndrome 6[23], way 0:
message_ecc_data_bit_position     := single data error in bit 100 of way 0:
message_ecc_data_double_as_single := double data error of syndrome [0-9]*, way 0: 0 notices, 0 uncorrectable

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
