# Flat timing of mtr_top

FLAT_BUILD ?= build/flat
FLAT_THREADS ?= 3
FLAT_TIMEOUT ?= 3600
FLAT_CORNERS ?= SS FF
FLAT_SDC ?= constraints/mtr_top.func.sdc
FLAT_SIGNOFF ?= build/signoff
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/mtr_top/layout/final.v
FLAT_LOOKUP_NETLIST ?= $(FLAT_SIGNOFF)/mtr_lookup/layout/final.v
FLAT_METER_NETLIST ?= $(FLAT_SIGNOFF)/mtr_meter/layout/final.v
FLAT_TOP_PARASITICS ?= $(FLAT_SIGNOFF)/mtr_top/parasitics
FLAT_LOOKUP_PARASITICS ?= $(FLAT_SIGNOFF)/mtr_lookup/parasitics
FLAT_METER_PARASITICS ?= $(FLAT_SIGNOFF)/mtr_meter/parasitics

# Merged parasitics of each corner, kept across runs; 0 reads the levels one by one
FLAT_SPEF_DIR ?= build/flat/spef
FLAT_SPEF_MERGE ?= 1

# Development only: 1 lets a level go without parasitics, and flat timing may then
# use ideal clocks (FLAT_CLOCKS = ideal) on netlists that have no clock tree yet
FLAT_DEVELOP ?= 0
FLAT_CLOCKS ?= propagated

# Placed netlists for development, copied because their stages rewrite them
# The routed levels' parasitics are kept away from them, as they name other cells and nets.
FLAT_DEVELOP_NETLISTS := $(FLAT_BUILD)/netlists
FLAT_DEVELOP_ARGS = FLAT_DEVELOP=1 FLAT_TOP_NETLIST=$(FLAT_DEVELOP_NETLISTS)/mtr_top.v \
  FLAT_LOOKUP_NETLIST=$(FLAT_DEVELOP_NETLISTS)/mtr_lookup.v FLAT_METER_NETLIST=$(FLAT_DEVELOP_NETLISTS)/mtr_meter.v \
  FLAT_TOP_PARASITICS=$(FLAT_BUILD)/no_parasitics FLAT_LOOKUP_PARASITICS=$(FLAT_BUILD)/no_parasitics \
  FLAT_METER_PARASITICS=$(FLAT_BUILD)/no_parasitics

.PHONY: flat-timing clock-insertion flat-setup flat-develop flat-develop-netlists flat-check

# Environment of one corner's session
# $(call flat_env,corner)
flat_env = FLOW_ROOT=$(CURDIR) FLOW_KIT_LIB=$(CURDIR)/build/kit/lib FLAT_CORNER=$(1) \
  FLAT_SDC=$(FLAT_SDC) FLAT_DEVELOP=$(FLAT_DEVELOP) FLAT_CLOCKS=$(FLAT_CLOCKS) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LOOKUP_NETLIST=$(FLAT_LOOKUP_NETLIST) \
  FLAT_METER_NETLIST=$(FLAT_METER_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(1).spef \
  FLAT_LOOKUP_SPEF=$(FLAT_LOOKUP_PARASITICS)/$(1).spef FLAT_METER_SPEF=$(FLAT_METER_PARASITICS)/$(1).spef \
  FLAT_SPEF_DIR=$(FLAT_SPEF_DIR) FLAT_SPEF_MERGE=$(FLAT_SPEF_MERGE)

# Run a script in one session for each corner; a run that ends without its verdict
# line fails as well
# $(call flat_corners,name,script path,verdict)
define flat_corners
	@mkdir -p $(FLAT_BUILD)
	@status=0; for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_BUILD)/$(1)_$$corner.log; \
	  echo "[$(1)] $$corner: running, log in $$log"; \
	  start=$$(date +%s); \
	  $(call flat_env,$$corner) timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(FLAT_THREADS) \
	    -exit $(2) > $$log 2>&1; code=$$?; \
	  grep -v '^Warning 1212' $$log | sed -n '/^$$/,$$p'; \
	  echo "[$(1)] $$corner: took $$(( $$(date +%s) - start )) s"; \
	  if [ $$code -eq 0 ] && grep -q '^$(3) PASS' $$log; then :; \
	  elif grep -q '^$(3) FAIL' $$log; then status=1; \
	  else echo "[$(1)] $$corner: FAIL, stopped without a verdict (exit $$code)"; tail -n 5 $$log; status=1; fi; \
	done; \
	grep -h '^$(3) \(PASS\|FAIL\)' $(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(1)_$(corner).log) /dev/null; \
	exit $$status
endef

flat-timing: build/kit/stamps/libs
	$(call flat_corners,flat_timing,scripts/flat_timing.tcl,FLAT TIMING)

clock-insertion: build/kit/stamps/libs
	$(call flat_corners,clock_insertion,scripts/clock_insertion.tcl,CLOCK INSERTION)

# Only the linking, parasitics and constraint checks shared by both scripts
flat-setup: build/kit/stamps/libs
	$(call flat_corners,flat_setup,tests/cases/flat/setup_only.tcl,FLAT SETUP)

# Copy the placed netlists once; run again to refresh them
flat-develop-netlists:
	@mkdir -p $(FLAT_DEVELOP_NETLISTS)
	@for level in mtr_top mtr_lookup mtr_meter; do \
	  cp build/$$level/8_stitch.v $(FLAT_DEVELOP_NETLISTS)/$$level.v && \
	  echo "[flat] copied build/$$level/8_stitch.v"; \
	done

# Both scripts on the placed netlists, without parasitics
flat-develop:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing $(FLAT_DEVELOP_ARGS) FLAT_CLOCKS=ideal FLAT_BUILD=$(FLAT_BUILD)/develop || status=1; \
	$(MAKE) --no-print-directory clock-insertion $(FLAT_DEVELOP_ARGS) FLAT_BUILD=$(FLAT_BUILD)/develop || status=1; \
	exit $$status

# Show that each script fails on a bad input
# $(call flat_fails,case,name,script,verdict,message,arguments)
define flat_fails
	@rm -rf $(FLAT_BUILD)/check/$(1) && mkdir -p $(FLAT_BUILD)/check/$(1)
	@echo "[flat-check] $(1): running $(3) on a bad input"
	@if $(MAKE) --no-print-directory $(2) FLAT_CORNERS=SS FLAT_BUILD=$(FLAT_BUILD)/check/$(1) $(6) \
	  > $(FLAT_BUILD)/check/$(1)/make.log 2>&1; then \
	  echo "[flat-check] $(1): FAIL, the script accepted it"; exit 1; \
	elif ! grep -q "^$(4) FAIL" $(FLAT_BUILD)/check/$(1)/$(3)_SS.log; then \
	  echo "[flat-check] $(1): FAIL, stopped without the verdict line"; tail -n 5 $(FLAT_BUILD)/check/$(1)/make.log; exit 1; \
	elif ! grep -q "$(5)" $(FLAT_BUILD)/check/$(1)/$(3)_SS.log; then \
	  echo "[flat-check] $(1): FAIL, failed for another reason"; grep "^$(4) FAIL" $(FLAT_BUILD)/check/$(1)/$(3)_SS.log; exit 1; \
	else \
	  echo "[flat-check] $(1): PASS, $$(grep -m1 "$(5)" $(FLAT_BUILD)/check/$(1)/$(3)_SS.log)"; \
	fi
endef

# The tiny design of three levels with hand-written parasitics
FLAT_TINY := tests/cases/flat/tiny
FLAT_TINY_ARGS = FLAT_SDC=$(FLAT_TINY)/mtr_top.sdc FLAT_TOP_NETLIST=$(FLAT_TINY)/mtr_top.v \
  FLAT_LOOKUP_NETLIST=$(FLAT_TINY)/mtr_lookup.v FLAT_METER_NETLIST=$(FLAT_TINY)/mtr_meter.v \
  FLAT_TOP_PARASITICS=$(FLAT_TINY)/top FLAT_LOOKUP_PARASITICS=$(FLAT_TINY)/lookup FLAT_METER_PARASITICS=$(FLAT_TINY)/meter

# The cases run as development runs on the placed netlists until the routed levels exist
FLAT_CHECK_ARGS ?= $(FLAT_DEVELOP_ARGS) FLAT_CLOCKS=ideal
FLAT_CHECK_CLOCK_ARGS ?= $(FLAT_DEVELOP_ARGS)
FLAT_CHECK_TOP ?= $(FLAT_DEVELOP_NETLISTS)/mtr_top.v

flat-check: build/kit/stamps/libs
	@mkdir -p $(FLAT_BUILD)/check
	@sed -f tests/cases/flat/short_period.sed $(FLAT_SDC) > $(FLAT_BUILD)/check/short_period.sdc
	@grep -q -- '-period 200 ' $(FLAT_BUILD)/check/short_period.sdc || { echo "[flat-check] short_period: the SDC copy kept its period"; exit 1; }
	$(call flat_fails,short_period,flat-timing,flat_timing,FLAT TIMING,fail: .* setup slack,\
	  $(FLAT_CHECK_ARGS) FLAT_SDC=$(FLAT_BUILD)/check/short_period.sdc)
	@python3 tests/cases/flat/boundary_fault.py $(FLAT_CHECK_TOP) $(FLAT_BUILD)/check/boundary_chain.v \
	  --instance u_meter2 --pin mt_req_valid --chain 30
	$(call flat_fails,boundary_chain,flat-timing,flat_timing,FLAT TIMING,fail: u_meter2 in setup slack,\
	  $(FLAT_CHECK_ARGS) FLAT_TOP_NETLIST=$(FLAT_BUILD)/check/boundary_chain.v)
	$(call flat_fails,missing_parasitics,flat-timing,flat_timing,FLAT TIMING,missing input: .*parasitics,\
	  $(FLAT_CHECK_ARGS) FLAT_DEVELOP=0 FLAT_CLOCKS=propagated FLAT_TOP_PARASITICS=$(FLAT_BUILD)/check/no_parasitics)
	@mkdir -p $(FLAT_BUILD)/check/one_net && python3 tests/cases/flat/one_net.py > $(FLAT_BUILD)/check/one_net/SS.spef
	$(call flat_fails,partial_parasitics,flat-timing,flat_timing,FLAT TIMING,FAIL: parasitics leave,\
	  $(FLAT_CHECK_ARGS) FLAT_SPEF_MERGE=0 FLAT_TOP_PARASITICS=$(FLAT_BUILD)/check/one_net \
	  FLAT_LOOKUP_PARASITICS=$(FLAT_BUILD)/check/one_net FLAT_METER_PARASITICS=$(FLAT_BUILD)/check/one_net)
	@python3 tests/cases/flat/boundary_fault.py $(FLAT_CHECK_TOP) $(FLAT_BUILD)/check/unclocked_meter.v \
	  --instance u_meter3 --pin clk --net 1\'b0
	$(call flat_fails,unclocked_meter,clock-insertion,clock_insertion,CLOCK INSERTION,FAIL: check_setup reports,\
	  $(FLAT_CHECK_CLOCK_ARGS) FLAT_TOP_NETLIST=$(FLAT_BUILD)/check/unclocked_meter.v)
	@python3 tests/cases/flat/boundary_fault.py $(FLAT_CHECK_TOP) $(FLAT_BUILD)/check/divided_meter.v \
	  --instance u_meter3 --pin clk --net axi_clk
	$(call flat_fails,divided_meter,clock-insertion,clock_insertion,CLOCK INSERTION,no u_meter3 flop clk sink,\
	  $(FLAT_CHECK_CLOCK_ARGS) FLAT_TOP_NETLIST=$(FLAT_BUILD)/check/divided_meter.v)
	@python3 tests/cases/flat/merge_cases.py $(FLAT_BUILD)/check/merge_cases
	@rm -rf $(FLAT_BUILD)/check/tiny_merged && mkdir -p $(FLAT_BUILD)/check/tiny_merged
	@echo "[flat-check] tiny_merged: running flat_setup on the merged tiny case"
	@if $(MAKE) --no-print-directory flat-setup FLAT_CORNERS=SS FLAT_BUILD=$(FLAT_BUILD)/check/tiny_merged $(FLAT_TINY_ARGS) \
	  FLAT_SPEF_DIR=$(FLAT_BUILD)/check/tiny_merged/spef > $(FLAT_BUILD)/check/tiny_merged/make.log 2>&1 \
	  && grep -q "have wire delay across them (merged parasitics)" $(FLAT_BUILD)/check/tiny_merged/flat_setup_SS.log; then \
	  echo "[flat-check] tiny_merged: PASS, $$(grep -m1 "have wire delay across them" $(FLAT_BUILD)/check/tiny_merged/flat_setup_SS.log)"; \
	else \
	  echo "[flat-check] tiny_merged: FAIL"; tail -n 5 $(FLAT_BUILD)/check/tiny_merged/make.log; exit 1; \
	fi
	@mkdir -p $(FLAT_BUILD)/check/unmatched_top && sed 's/\*27:d_in /*27:d_inx /' $(FLAT_TINY)/top/SS.spef \
	  > $(FLAT_BUILD)/check/unmatched_top/SS.spef
	@grep -q 'd_inx' $(FLAT_BUILD)/check/unmatched_top/SS.spef || { echo "[flat-check] unmatched_pin: the SPEF copy kept its pin"; exit 1; }
	$(call flat_fails,unmatched_pin,flat-setup,flat_setup,FLAT SETUP,could not be merged: .*no partition net,\
	  $(FLAT_TINY_ARGS) FLAT_TOP_PARASITICS=$(FLAT_BUILD)/check/unmatched_top FLAT_SPEF_DIR=$(FLAT_BUILD)/check/unmatched_pin)
	@mkdir -p $(FLAT_BUILD)/check/no_port_nets/lookup $(FLAT_BUILD)/check/no_port_nets/meter
	@python3 tests/cases/flat/drop_port_nets.py $(FLAT_TINY)/lookup/SS.spef $(FLAT_BUILD)/check/no_port_nets/lookup/SS.spef
	@python3 tests/cases/flat/drop_port_nets.py $(FLAT_TINY)/meter/SS.spef $(FLAT_BUILD)/check/no_port_nets/meter/SS.spef
	$(call flat_fails,missing_port_nets,flat-setup,flat_setup,FLAT SETUP,fail: .* have no wire delay across them,\
	  $(FLAT_TINY_ARGS) FLAT_SPEF_MERGE=0 FLAT_LOOKUP_PARASITICS=$(FLAT_BUILD)/check/no_port_nets/lookup \
	  FLAT_METER_PARASITICS=$(FLAT_BUILD)/check/no_port_nets/meter)
	@echo "flat-check: 10 passed, 0 failed"
