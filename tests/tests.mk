# Tests and continuous integration

.PHONY: check test pytest bench crosscheck signoff-function signoff-early floorplan-check

SIGNOFF_OUT := build/signoff

# Run the quick tests
test: pytest bench crosscheck

# Run everything that CI runs
check: test reset-sim reset-sim-fail scan-in-proof-fail mutant-proof mutant-proof-fail signoff-function meter-gpl flow-check signoff-early floorplan-check targets-fail htree-layers-fail signoff-summary-check
	@echo "check: every step passed"

pytest:
	@echo "[test] model unit tests"
	python3 -m pytest -q tests

bench:
	@echo "[test] testbench runs on the RTL"
	bash tests/run_bench.sh

# Replay every bench log through the reference model
crosscheck: bench
	@echo "[test] bench logs against the reference model"
	@for log in build/bench/*.log; do \
	  echo "[crosscheck] $$log"; \
	  python3 tests/crosscheck.py $$log || exit 1; \
	done

# Sign-off's function checks and coverage on the RTL
signoff-function:
	signoff run signoff/mtr_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_function

# Sign-off's early checks: the placed meter partition, the other levels' netlists
signoff-early: meter-gpl lookup-synth top-synth
	signoff run signoff/mtr_meter.toml --early build/mtr_meter/5_gpl.odb --out $(SIGNOFF_OUT)/ci_early_meter
	signoff run signoff/mtr_lookup.toml --early build/mtr_lookup/1_synth.v --out $(SIGNOFF_OUT)/ci_early_lookup
	signoff run signoff/mtr_top.toml --early build/mtr_top/1_synth.v --out $(SIGNOFF_OUT)/ci_early_top

# Hold the placed meter partition to the floorplan and scan targets
floorplan-check: meter-gpl
	$(call flow_env,mtr_meter) openroad -no_splash -exit -python scripts/check_floorplan.py mtr_meter build/mtr_meter/5_gpl.odb

include tests/targets.mk
