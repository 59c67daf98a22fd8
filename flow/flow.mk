# Partition flow

FLOW_THREADS := 4
FLOW_TIMEOUT ?= 7200
FLOW_KIT_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
FLOW_KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
FLOW_KIT_GDS := $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
FLOW_KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_KIT_SOURCES := $(sort $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(FLOW_KIT_NLDM)/asap7sc7p5t_$(group)_*VT_[SFT][SFT]_nldm_*.lib*)))
FLOW_COMMON := flow/common/setup.tcl flow/common/kit.tcl

.PHONY: FORCE flow-check
FORCE:

# Run a stage when the content of its inputs differs from the stamp's record
# $(call flow_stage,level,stage,inputs,command)
define flow_stage
build/$(1)/stamps/$(2): $(3) FORCE
	@mkdir -p build/$(1)/stamps build/$(1)/logs
	@sum=$$$$( { sha256sum $(3); echo "threads $(FLOW_THREADS)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $$@ ] && [ "$$$$(cat $$@)" = "$$$$sum" ]; then \
	  echo "[flow] $(1) $(2): inputs unchanged"; \
	else \
	  rm -f $$@; \
	  echo "[flow] $(1) $(2): running, log in build/$(1)/logs/$(2).log"; \
	  start=$$$$(date +%s); \
	  if ! ( $(4) ) > build/$(1)/logs/$(2).log 2>&1; then \
	    tail -n 25 build/$(1)/logs/$(2).log; \
	    echo "[flow] $(1) $(2): FAILED"; \
	    exit 1; \
	  fi; \
	  seconds=$$$$(( $$$$(date +%s) - start )); \
	  echo "[flow] $(1) $(2): done in $$$$seconds s"; \
	  sed -i "/^$(2) /d" build/$(1)/runtimes.txt 2>/dev/null; \
	  echo "$(2) $$$$seconds" >> build/$(1)/runtimes.txt; \
	  echo $$$$sum > $$@; \
	fi
endef

# Environment of every tool run
flow_env = FLOW_ROOT=$(CURDIR) FLOW_LEVEL=$(1) FLOW_BUILD=$(CURDIR)/build/$(1) \
  FLOW_KIT_LIB=$(CURDIR)/build/kit/lib FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp
flow_openroad = $(call flow_env,$(1)) FLOW_SDC=$(CURDIR)/$(3) \
  timeout $(FLOW_TIMEOUT) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/common/$(2).tcl

# Unzip the kit's Liberty once; each file is renamed into place, so a running tool keeps
# reading the old copy
flow_kit_unzip = mkdir -p build/kit/lib && for source in $(FLOW_KIT_SOURCES); do \
  name=$$$$(basename $$$$source .gz); \
  if [ $$$$name.gz = $$$$(basename $$$$source) ]; then zcat $$$$source; else cat $$$$source; fi > build/kit/lib/$$$$name.part && \
  mv build/kit/lib/$$$$name.part build/kit/lib/$$$$name; \
  done
$(eval $(call flow_stage,kit,libs,$(FLOW_KIT_SOURCES),$(flow_kit_unzip)))

# Stages of one level
# $(call flow_level,level,short name)
define flow_level
$(1)_RTL := $$(sort $$(wildcard rtl/mtr_pkg.sv rtl/mtr_clock_gate.sv rtl/mtr_sram_*.sv rtl/$(1)*.sv))
$(1)_MACROS := flow/$(1)/macros.tcl
$(1)_CONFIG := flow/$(1)/macros.tcl flow/$(1)/config.tcl
$(1)_FUNC := constraints/$(1).func.sdc
$(1)_SHIFT := constraints/$(1).shift.sdc

$$(eval $$(call flow_stage,$(1),synth,$$($(1)_RTL) build/kit/stamps/libs flow/common/synth.tcl \
  flow/common/abc.script flow/common/kit.tcl $$($(1)_MACROS),\
  $(call flow_env,$(1)) FLOW_RTL="$$($(1)_RTL)" timeout $(FLOW_TIMEOUT) yosys -c flow/common/synth.tcl))
$$(eval $$(call flow_stage,$(1),floorplan,build/$(1)/stamps/synth flow/common/floorplan.tcl \
  flow/$(1)/floorplan.tcl $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_FUNC),\
  $(call flow_openroad,$(1),floorplan,$$($(1)_FUNC))))
$$(eval $$(call flow_stage,$(1),pdn,build/$(1)/stamps/floorplan flow/common/pdn.tcl \
  $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_FUNC),\
  $(call flow_openroad,$(1),pdn,$$($(1)_FUNC))))
$$(eval $$(call flow_stage,$(1),scan,build/$(1)/stamps/pdn flow/common/scan.tcl \
  $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_FUNC),\
  $(call flow_openroad,$(1),scan,$$($(1)_FUNC))))
$$(eval $$(call flow_stage,$(1),modes,build/$(1)/stamps/scan flow/common/modes.tcl \
  $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_SHIFT),\
  $(call flow_openroad,$(1),modes,$$($(1)_SHIFT))))
$$(eval $$(call flow_stage,$(1),place,build/$(1)/stamps/scan build/$(1)/stamps/modes flow/common/place.tcl \
  $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_FUNC),\
  $(call flow_openroad,$(1),place,$$($(1)_FUNC))))
$$(eval $$(call flow_stage,$(1),resize,build/$(1)/stamps/place flow/common/resize.tcl \
  $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_FUNC),\
  $(call flow_openroad,$(1),resize,$$($(1)_FUNC))))
$$(eval $$(call flow_stage,$(1),dplace,build/$(1)/stamps/resize flow/common/dplace.tcl \
  $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_FUNC),\
  $(call flow_openroad,$(1),dplace,$$($(1)_FUNC))))
$$(eval $$(call flow_stage,$(1),report,build/$(1)/stamps/dplace flow/common/report.tcl \
  flow/common/picture.py $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_FUNC),\
  $(call flow_openroad,$(1),report,$$($(1)_FUNC))))

# Back end: clock tree, routing, post-route repair, fill, GDS and one view session
# per corner
$$(eval $$(call flow_stage,$(1),cts,build/$(1)/stamps/stitch flow/common/cts.tcl \
  $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_FUNC),\
  $(call flow_openroad,$(1),cts,$$($(1)_FUNC))))
$$(eval $$(call flow_stage,$(1),groute,build/$(1)/stamps/cts flow/common/groute.tcl \
  $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_FUNC),\
  $(call flow_openroad,$(1),groute,$$($(1)_FUNC))))
$$(eval $$(call flow_stage,$(1),droute,build/$(1)/stamps/groute flow/common/droute.tcl \
  $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_FUNC),\
  $(call flow_openroad,$(1),droute,$$($(1)_FUNC))))
$$(eval $$(call flow_stage,$(1),eco,build/$(1)/stamps/droute flow/common/eco.tcl flow/common/repair.tcl \
  $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_FUNC),\
  $(call flow_openroad,$(1),eco,$$($(1)_FUNC))))
$$(eval $$(call flow_stage,$(1),finish,build/$(1)/stamps/eco flow/common/finish.tcl \
  $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_FUNC),\
  $(call flow_openroad,$(1),finish,$$($(1)_FUNC))))
$$(eval $$(call flow_stage,$(1),gds,build/$(1)/stamps/finish flow/common/gds.py,\
  $(PYTHON_EXE) flow/common/gds.py build/$(1)/12_final.def build/$(1)/12_final.gds $(FLOW_KIT_LYT) \
  $(FLOW_KIT_LEFS) $$(foreach macro,$$($(1)_SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$$(macro).lef) $(FLOW_KIT_GDS)))
$$(eval $$(call flow_stage,$(1),views,build/$(1)/stamps/finish flow/common/abstract.tcl \
  $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_FUNC),\
  $$(foreach corner,ss tt ff,FLOW_CORNER=$$(corner) $(call flow_openroad,$(1),abstract,$$($(1)_FUNC)) && ) \
  cat $$(foreach corner,ss tt ff,build/$(1)/views/clock_insertion_$$(corner).txt) > build/$(1)/views/clock_insertion.txt))

.PHONY: $(2)-synth $(2)-floorplan $(2)-pdn $(2)-scan $(2)-gpl $(2)-resize $(2)-dplace $(2)-place $(2)-check $(2)-views
.PHONY: $(2)-cts $(2)-groute $(2)-droute $(2)-eco $(2)-finish $(2)-gds $(2)-final
$(2)-synth: build/$(1)/stamps/synth
$(2)-floorplan: build/$(1)/stamps/floorplan
$(2)-pdn: build/$(1)/stamps/pdn
$(2)-scan: build/$(1)/stamps/modes
$(2)-gpl: build/$(1)/stamps/place
$(2)-resize: build/$(1)/stamps/resize
$(2)-dplace: build/$(1)/stamps/dplace
$(2)-place: build/$(1)/stamps/report
	@cat build/$(1)/summary.txt
$(2)-check: build/$(1)/stamps/report
	$(call flow_env,$(1)) openroad -no_splash -python scripts/check_floorplan.py $(1)
$(2)-views: build/$(1)/stamps/views
$(2)-cts: build/$(1)/stamps/cts
$(2)-groute: build/$(1)/stamps/groute
$(2)-droute: build/$(1)/stamps/droute
$(2)-eco: build/$(1)/stamps/eco
$(2)-finish: build/$(1)/stamps/finish
$(2)-gds: build/$(1)/stamps/gds
$(2)-final: build/$(1)/stamps/gds build/$(1)/stamps/views
endef

# Threads are pinned per level, since a run repeats exactly only at a fixed count
mtr_meter_SRAMS := fakeram_256x64
mtr_lookup_SRAMS := fakeram7_256x32 fakeram_256x128 fakeram7_64x28
FLOW_THREADS := $(or $(FLOW_METER_THREADS),8)
$(eval $(call flow_level,mtr_meter,meter))
FLOW_THREADS := $(or $(FLOW_LOOKUP_THREADS),4)
$(eval $(call flow_level,mtr_lookup,lookup))
FLOW_THREADS := 4

# Show that the flow stops on each kind of bad input
# $(call flow_fails,case,stage,checkpoint,sdc,override,message)
define flow_fails
	@rm -rf build/flowcheck/$(1) && mkdir -p build/flowcheck/$(1)/mtr_meter
	@cp build/mtr_meter/$(3) build/flowcheck/$(1)/mtr_meter/
	@echo "[flow-check] $(1): running $(2) on a bad input"
	@if $(call flow_env,mtr_meter) FLOW_BUILD=$(CURDIR)/build/flowcheck/$(1)/mtr_meter FLOW_SDC=$(CURDIR)/$(4) \
	  $(if $(5),FLOW_OVERRIDE=$(CURDIR)/$(5)) timeout $(FLOW_TIMEOUT) openroad -no_init -no_splash \
	  -threads $(FLOW_THREADS) -exit flow/common/$(2).tcl > build/flowcheck/$(1)/$(2).log 2>&1; then \
	  echo "[flow-check] $(1): FAIL, the flow accepted it"; exit 1; \
	elif ! grep -q "FLOW FAIL: .*$(6)" build/flowcheck/$(1)/$(2).log; then \
	  echo "[flow-check] $(1): FAIL, stopped for another reason"; tail -n 5 build/flowcheck/$(1)/$(2).log; exit 1; \
	else \
	  echo "[flow-check] $(1): PASS, $$(grep -m1 'FLOW FAIL' build/flowcheck/$(1)/$(2).log)"; \
	fi
endef

flow-check: build/mtr_meter/stamps/pdn
	$(call flow_fails,missing_port,floorplan,1_synth.v,tests/cases/flow/missing_port.sdc,,warnings while reading constraints)
	$(call flow_fails,unconstrained_output,floorplan,1_synth.v,tests/cases/flow/unconstrained_output.sdc,,timing setup is incomplete)
	$(call flow_fails,scan_en_held,floorplan,1_synth.v,tests/cases/flow/scan_en_held.sdc,,timing setup is incomplete)
	$(call flow_fails,macro_off_die,floorplan,1_synth.v,$(mtr_meter_FUNC),tests/cases/flow/macro_off_die.tcl,illegal macro placement)
	$(call flow_fails,supply_open,pdn,2_floorplan.odb,$(mtr_meter_FUNC),tests/cases/flow/supply_open.tcl,supply pins not on their rail)
	@mkdir -p build/flowcheck/unscanned
	@echo "[flow-check] unscanned: running the floorplan check on the checkpoint before scan"
	@if $(call flow_env,mtr_meter) openroad -no_splash -python scripts/check_floorplan.py mtr_meter \
	  build/mtr_meter/3_pdn.odb > build/flowcheck/unscanned/check.log 2>&1; then \
	  echo "[flow-check] unscanned: FAIL, the check accepted it"; exit 1; \
	elif ! grep -q "^FAIL .*all SDFH" build/flowcheck/unscanned/check.log; then \
	  echo "[flow-check] unscanned: FAIL, stopped for another reason"; tail -n 5 build/flowcheck/unscanned/check.log; exit 1; \
	else \
	  echo "[flow-check] unscanned: PASS, $$(grep -m1 '^FAIL' build/flowcheck/unscanned/check.log)"; \
	fi
	@echo "flow-check: 6 passed, 0 failed"

# Scan chains stitched by location after detailed placement
# $(call flow_stitch,level,short name)
define flow_stitch
$$(eval $$(call flow_stage,$(1),stitch,build/$(1)/stamps/dplace flow/common/stitch.tcl flow/common/chains.tcl \
  $$(FLOW_COMMON) $$($(1)_CONFIG) $$($(1)_FUNC),\
  $(call flow_openroad,$(1),stitch,$$($(1)_FUNC))))

.PHONY: $(2)-stitch
$(2)-stitch: build/$(1)/stamps/stitch
endef

$(eval $(call flow_stitch,mtr_meter,meter))
$(eval $(call flow_stitch,mtr_lookup,lookup))

# Shift patterns through the stitched chains, then show that a skipped flop fails
# the simulation, the stitch stage's check and the floorplan check
.PHONY: scan-shift
scan-shift: meter-stitch lookup-stitch
	$(call flow_env,mtr_meter) python3 scripts/scan_shift.py mtr_meter mtr_lookup \
	  $(if $(wildcard build/mtr_top/8_stitch.chains),mtr_top)
	@rm -rf build/flowcheck/scan && mkdir -p build/flowcheck/scan
	@echo "[scan-shift] skip_flop: shifting through a netlist with one SI moved"
	@python3 tests/cases/scan/skip_flop.py build/mtr_lookup/8_stitch.v build/flowcheck/scan/skip_flop.v
	@if python3 scripts/scan_shift.py mtr_lookup --netlist build/flowcheck/scan/skip_flop.v \
	  --work build/flowcheck/scan/shift > build/flowcheck/scan/shift.log 2>&1; then \
	  echo "[scan-shift] skip_flop: FAIL, the simulation accepted it"; exit 1; \
	elif ! grep -q "^1 passed, 1 failed" build/flowcheck/scan/shift.log; then \
	  echo "[scan-shift] skip_flop: FAIL, stopped for another reason"; tail -n 5 build/flowcheck/scan/shift.log; exit 1; \
	else \
	  echo "[scan-shift] skip_flop: PASS, simulation: $$(grep -m1 'FAIL chain' build/flowcheck/scan/shift.log)"; \
	fi
	@echo "[scan-shift] skip_flop: checking a database with one SI moved"
	@SCAN_FAULT_IN=build/mtr_lookup/8_stitch.odb SCAN_FAULT_OUT=build/flowcheck/scan/skip_flop.odb \
	  openroad -no_init -no_splash -exit tests/cases/scan/skip_flop.tcl > build/flowcheck/scan/fault.log 2>&1
	@if FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(CURDIR)/build/flowcheck/scan SCAN_FAULT_OUT=build/flowcheck/scan/skip_flop.odb \
	  openroad -no_init -no_splash -exit tests/cases/scan/check_chains.tcl > build/flowcheck/scan/stitch.log 2>&1; then \
	  echo "[scan-shift] skip_flop: FAIL, the stitch stage's check accepted it"; exit 1; \
	elif ! grep -q "FLOW FAIL: scan chains broken" build/flowcheck/scan/stitch.log; then \
	  echo "[scan-shift] skip_flop: FAIL, the stitch check stopped for another reason"; tail -n 5 build/flowcheck/scan/stitch.log; exit 1; \
	else \
	  echo "[scan-shift] skip_flop: PASS, stitch check: $$(grep -A1 'FLOW FAIL' build/flowcheck/scan/stitch.log | tail -n 1)"; \
	fi
	@if $(call flow_env,mtr_lookup) openroad -no_splash -exit -python scripts/check_floorplan.py mtr_lookup \
	  build/flowcheck/scan/skip_flop.odb > build/flowcheck/scan/check.log 2>&1; then \
	  echo "[scan-shift] skip_flop: FAIL, the floorplan check accepted it"; exit 1; \
	elif ! grep -q "^FAIL .*cover all" build/flowcheck/scan/check.log; then \
	  echo "[scan-shift] skip_flop: FAIL, the check stopped for another reason"; tail -n 5 build/flowcheck/scan/check.log; exit 1; \
	else \
	  echo "[scan-shift] skip_flop: PASS, floorplan check: $$(grep -m1 '^FAIL' build/flowcheck/scan/check.log)"; \
	fi
