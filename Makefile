# Egersund-MTR build

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all test model

all: test

include model/model.mk
include tests/tests.mk
include flow/flow.mk
include flow/mtr_top.mk
include flow/flat.mk
include flow/signoff.mk
include flow/handoff.mk

# Scan-in false path proof on the routed netlists
SCAN_IN_NETLISTS ?= build/mtr_top/12_final.v build/mtr_lookup/12_final.v build/mtr_meter/12_final.v
SCAN_IN_SDC ?= constraints/mtr_top.func.sdc
SCAN_IN_OUT ?= build/scan_in_proof
SCAN_IN_CASES := tests/cases/scan_in_proof
SCAN_IN_PROOF := python3 scripts/scan_in_proof.py

.PHONY: scan-in-proof scan-in-proof-fail

scan-in-proof:
	@mkdir -p $(SCAN_IN_OUT)
	@set -o pipefail; $(SCAN_IN_PROOF) --sdc $(SCAN_IN_SDC) $(SCAN_IN_NETLISTS) | tee $(SCAN_IN_OUT)/scan_in_proof.log

# Show that the proof fails on a bad netlist
# $(call scan_in_fails,case,netlists,expected failure)
define scan_in_fails
	@echo "[scan-in-proof-fail] $(1): proving a bad netlist"
	@if $(SCAN_IN_PROOF) $(2) > $(SCAN_IN_OUT)/fail/$(1).log 2>&1; then \
	  echo "[scan-in-proof-fail] $(1): FAIL, the proof accepted it"; exit 1; \
	elif ! grep -q '^scan-in-proof: FAIL' $(SCAN_IN_OUT)/fail/$(1).log || ! grep -q -F "$(strip $(3))" $(SCAN_IN_OUT)/fail/$(1).log; then \
	  echo "[scan-in-proof-fail] $(1): FAIL, stopped for another reason"; tail -n 5 $(SCAN_IN_OUT)/fail/$(1).log; exit 1; \
	else \
	  echo "[scan-in-proof-fail] $(1): PASS, $$(grep -m1 -F "$(strip $(3))" $(SCAN_IN_OUT)/fail/$(1).log)"; \
	fi
endef

# The bad cases differ from the small design in one place each
scan-in-proof-fail:
	@rm -rf $(SCAN_IN_OUT)/fail && mkdir -p $(SCAN_IN_OUT)/fail
	@echo "[scan-in-proof-fail] good: proving the small design"
	@if ! $(SCAN_IN_PROOF) $(SCAN_IN_CASES)/mtr_top.v $(SCAN_IN_CASES)/mtr_meter.v > $(SCAN_IN_OUT)/fail/good.log 2>&1; then \
	  echo "[scan-in-proof-fail] good: FAIL, the proof rejected it"; tail -n 5 $(SCAN_IN_OUT)/fail/good.log; exit 1; \
	fi
	@echo "[scan-in-proof-fail] good: PASS, $$(grep -m1 '^scan-in-proof: PASS' $(SCAN_IN_OUT)/fail/good.log)"
	$(call scan_in_fails,gate_on_scan_in,$(SCAN_IN_CASES)/gate_on_scan_in_top.v $(SCAN_IN_CASES)/mtr_meter.v,\
	  FAIL scan_in[2]: reaches u_axi.parity_gate/A)
	$(call scan_in_fails,inverted_enable,$(SCAN_IN_CASES)/mtr_top.v $(SCAN_IN_CASES)/inverted_enable_meter.v,\
	  FAIL scan_in[0]: SE of u_meter0/u_cnt.q_reg[0])
	$(call scan_in_fails,lockup_latch,$(SCAN_IN_CASES)/mtr_top.v $(SCAN_IN_CASES)/lockup_latch_meter.v,\
	  FAIL scan_in[1]: stops at latch u_meter0/lockup/D)
	$(call scan_in_fails,unparsed,$(SCAN_IN_CASES)/mtr_top.v $(SCAN_IN_CASES)/unparsed_meter.v,\
	  unparsed statement in mtr_meter)
	$(call scan_in_fails,missing_partition,$(SCAN_IN_CASES)/mtr_top.v,\
	  module mtr_meter of instance u_meter0 not found)
	@echo "scan-in-proof-fail: 6 passed, 0 failed"

# Equivalence proof of the window entry's countdown reset mutant
MUTANT_PROOF_OUT ?= build/mutant_proof
MUTANT_PROOF := python3 tests/cases/mutant_proof/mutant_proof.py

.PHONY: mutant-proof mutant-proof-fail

mutant-proof:
	@mkdir -p $(MUTANT_PROOF_OUT)
	@set -o pipefail; $(MUTANT_PROOF) --out $(MUTANT_PROOF_OUT) | tee $(MUTANT_PROOF_OUT)/mutant_proof.log

# Show that the proof fails where it must
# $(call mutant_proof_fails,case,arguments,expected failure)
define mutant_proof_fails
	@echo "[mutant-proof-fail] $(1): proving a case that must fail"
	@if $(MUTANT_PROOF) $(2) --out $(MUTANT_PROOF_OUT)/fail > $(MUTANT_PROOF_OUT)/fail/$(1).log 2>&1; then \
	  echo "[mutant-proof-fail] $(1): FAIL, the proof accepted it"; exit 1; \
	elif ! grep -q '^mutant-proof: FAIL' $(MUTANT_PROOF_OUT)/fail/$(1).log || ! grep -q -F "$(strip $(3))" $(MUTANT_PROOF_OUT)/fail/$(1).log; then \
	  echo "[mutant-proof-fail] $(1): FAIL, stopped for another reason"; tail -n 5 $(MUTANT_PROOF_OUT)/fail/$(1).log; exit 1; \
	else \
	  echo "[mutant-proof-fail] $(1): PASS, $$(grep -m1 -F "$(strip $(3))" $(MUTANT_PROOF_OUT)/fail/$(1).log)"; \
	fi
endef

# refer from match alone misses the load on allocation; the mutant's own copy no longer holds the pattern
mutant-proof-fail: mutant-proof
	@rm -rf $(MUTANT_PROOF_OUT)/fail && mkdir -p $(MUTANT_PROOF_OUT)/fail
	$(call mutant_proof_fails,match_only,--refer match,\
	  FAIL mtr_meter_entry_miter.settled_equal: counterexample at step 2 of the base case)
	$(call mutant_proof_fails,mutated_entry,--entry $(MUTANT_PROOF_OUT)/mtr_meter_entry_mutant.sv,\
	  found 0 times in $(MUTANT_PROOF_OUT)/mtr_meter_entry_mutant.sv)
	@echo "mutant-proof-fail: 2 passed, 0 failed"
