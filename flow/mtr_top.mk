# Top-level flow

TOP_BUILD ?= build/mtr_top
TOP_FLOW := flow/mtr_top
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))
TOP_SDC ?= constraints/mtr_top.func.sdc
TOP_SHIFT_SDC ?= constraints/mtr_top.shift.sdc
TOP_THREADS ?= 12

# Partition views from their own flows
TOP_METER_VIEWS ?= build/mtr_meter/views
TOP_LOOKUP_VIEWS ?= build/mtr_lookup/views
TOP_VIEWS = $(wildcard $(TOP_METER_VIEWS)/mtr_meter* $(TOP_LOOKUP_VIEWS)/mtr_lookup* $(TOP_METER_VIEWS)/clock_insertion.txt $(TOP_LOOKUP_VIEWS)/clock_insertion.txt)

TOP_COMMON := flow/common/setup.tcl flow/common/kit.tcl $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/config.tcl $(TOP_FLOW)/macros.tcl
TOP_ENV = FLOW_ROOT=$(CURDIR) FLOW_LEVEL=mtr_top FLOW_BUILD=$(TOP_BUILD) FLOW_KIT_LIB=build/kit/lib \
  FLOW_THREADS=$(TOP_THREADS) FLOW_SDC=$(TOP_SDC) \
  TOP_METER_VIEWS=$(TOP_METER_VIEWS) TOP_LOOKUP_VIEWS=$(TOP_LOOKUP_VIEWS)

.PHONY: top-synth top-floorplan top-pdn top-scan top-modes top-global-place top-resize top-place top-always

# Stamp a stage's inputs by content: the stamp is rewritten, and the stage
# redone, only when a hash of its files or settings changes
top_stamp = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)' && echo 'threads $(TOP_THREADS)'; } > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; echo "top: inputs of $(basename $(@F)) unchanged"; \
  else mv $@.new $@; echo "top: inputs of $(basename $(@F)) changed"; fi

# Run one stage's script; the log keeps the whole run, and a failure shows its
# tail and removes a checkpoint that the script may have saved before it failed
top_run = @echo "top: $(or $(3),$(basename $(@F)))" && mkdir -p $(@D)/logs $(@D)/reports && \
  start=$$(date +%s) && \
  { $(TOP_ENV) $(2) $(1) > $(@D)/logs/$(or $(3),$(basename $(@F))).log 2>&1 || \
    { tail -30 $(@D)/logs/$(or $(3),$(basename $(@F))).log; rm -f $@; exit 1; }; } && \
  echo "top: $(or $(3),$(basename $(@F))) took $$(( $$(date +%s) - start )) s" | tee -a $(@D)/reports/runtime.txt

# Synthesis with the partitions as black boxes
$(TOP_BUILD)/1_synth.stamp: top-always
	@$(call top_stamp,$(TOP_RTL) $(TOP_FLOW)/synth.tcl $(TOP_FLOW)/config.tcl flow/common/kit.tcl flow/common/abc.script flow/mtr_meter/macros.tcl flow/mtr_lookup/macros.tcl,$(TOP_RTL))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp build/kit/stamps/libs
	$(call top_run,FLOW_RTL="$(TOP_RTL)" yosys -c $(TOP_FLOW)/synth.tcl)
	@awk '/ cells$$/ {print "top: " $$1 " cells after synthesis"; exit}' $(@D)/synth_stat.txt | tee $(@D)/reports/synth_cells.txt
	@[ -f $(@D)/reports/synth_first.txt ] || sed 's/after synthesis/at first synthesis/' $(@D)/reports/synth_cells.txt > $(@D)/reports/synth_first.txt

top-synth: $(TOP_BUILD)/1_synth.v

# Floorplan: outline, partitions, rows, taps, pins
$(TOP_BUILD)/2_floorplan.stamp: $(TOP_BUILD)/1_synth.v build/mtr_meter/stamps/views build/mtr_lookup/stamps/views top-always
	@$(call top_stamp,$< $(TOP_SDC) $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON) $(TOP_VIEWS))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp
	$(call top_run,openroad -no_init -exit $(TOP_FLOW)/floorplan.tcl)

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

# Power grid
$(TOP_BUILD)/3_pdn.stamp: $(TOP_BUILD)/2_floorplan.odb top-always
	@$(call top_stamp,$< $(TOP_FLOW)/pdn.tcl $(TOP_COMMON))

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.stamp
	$(call top_run,openroad -no_init -exit $(TOP_FLOW)/pdn.tcl)

top-pdn: $(TOP_BUILD)/3_pdn.odb

# IR-drop sources under the bumps, from the top's grid; the output is committed
.PHONY: top-bumps
top-bumps: $(TOP_BUILD)/3_pdn.odb
	openroad -no_init -no_splash -exit -python scripts/write_bumps.py $< signoff/mtr_top.bumps.toml

# Scan flop swap
$(TOP_BUILD)/4_scan.stamp: $(TOP_BUILD)/3_pdn.odb top-always
	@$(call top_stamp,$< $(TOP_FLOW)/scan.tcl $(TOP_COMMON))

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/4_scan.stamp
	$(call top_run,openroad -no_init -exit $(TOP_FLOW)/scan.tcl)

top-scan: $(TOP_BUILD)/4_scan.odb

# Constraint check of the shift mode on the scan checkpoint
$(TOP_BUILD)/4_modes.stamp: $(TOP_BUILD)/4_scan.odb top-always
	@$(call top_stamp,$< $(TOP_SHIFT_SDC) $(TOP_FLOW)/modes.tcl $(TOP_COMMON) $(TOP_VIEWS))

$(TOP_BUILD)/4_modes.done: $(TOP_BUILD)/4_modes.stamp
	$(call top_run,openroad -no_init -exit $(TOP_FLOW)/modes.tcl,FLOW_SDC=$(TOP_SHIFT_SDC))
	@touch $@

top-modes: $(TOP_BUILD)/4_modes.done

# Global placement
$(TOP_BUILD)/5_gpl.stamp: $(TOP_BUILD)/4_scan.odb $(TOP_BUILD)/4_modes.done top-always
	@$(call top_stamp,$< $(TOP_SDC) $(TOP_FLOW)/place.tcl $(TOP_COMMON) $(TOP_VIEWS))

$(TOP_BUILD)/5_gpl.odb: $(TOP_BUILD)/5_gpl.stamp
	$(call top_run,openroad -no_init -exit $(TOP_FLOW)/place.tcl)

top-global-place: $(TOP_BUILD)/5_gpl.odb

# Resizing and repair
$(TOP_BUILD)/6_resize.stamp: $(TOP_BUILD)/5_gpl.odb top-always
	@$(call top_stamp,$< $(TOP_SDC) $(TOP_FLOW)/resize.tcl $(TOP_COMMON) $(TOP_VIEWS))

$(TOP_BUILD)/6_resize.odb: $(TOP_BUILD)/6_resize.stamp
	$(call top_run,openroad -no_init -exit $(TOP_FLOW)/resize.tcl)

top-resize: $(TOP_BUILD)/6_resize.odb

# Detailed placement, reports and picture
$(TOP_BUILD)/7_dplace.stamp: $(TOP_BUILD)/6_resize.odb top-always
	@$(call top_stamp,$< $(TOP_SDC) $(TOP_FLOW)/dplace.tcl $(TOP_FLOW)/picture.py $(TOP_FLOW)/summary.py $(TOP_COMMON) $(TOP_VIEWS))

$(TOP_BUILD)/7_dplace.odb: $(TOP_BUILD)/7_dplace.stamp
	$(call top_run,openroad -no_init -exit $(TOP_FLOW)/dplace.tcl)
	$(TOP_ENV) $(PYTHON_EXE) $(TOP_FLOW)/picture.py $(@D)/7_dplace.def $(@D)/placed.png
	python3 $(TOP_FLOW)/summary.py $(@D)

top-place: $(TOP_BUILD)/7_dplace.odb

# Scan chains stitched by location after detailed placement
.PHONY: top-stitch
$(TOP_BUILD)/8_stitch.stamp: $(TOP_BUILD)/7_dplace.odb top-always
	@$(call top_stamp,$< $(TOP_SDC) $(TOP_FLOW)/stitch.tcl flow/common/chains.tcl $(TOP_COMMON) $(TOP_VIEWS))

$(TOP_BUILD)/8_stitch.odb: $(TOP_BUILD)/8_stitch.stamp
	$(call top_run,openroad -no_init -exit $(TOP_FLOW)/stitch.tcl)

top-stitch: $(TOP_BUILD)/8_stitch.odb

# Clock tree: the H-tree to the partitions and the top's local tree
.PHONY: top-cts top-groute top-droute top-finish top-gds top-final
$(TOP_BUILD)/9_cts.stamp: $(TOP_BUILD)/8_stitch.odb top-always
	@$(call top_stamp,$< $(TOP_SDC) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/htree.tcl $(TOP_FLOW)/htree_lib.tcl $(TOP_FLOW)/cross.tcl flow/common/chains.tcl flow/common/reorder.tcl $(TOP_COMMON) $(TOP_VIEWS))

# Hold between clk and axi_clk is repaired in a session of each corner after the tree
$(TOP_BUILD)/9_cts.odb: $(TOP_BUILD)/9_cts.stamp
	$(call top_run,openroad -no_init -exit $(TOP_FLOW)/cts.tcl)
	$(call top_run,openroad -no_init -exit $(TOP_FLOW)/cross.tcl,FLOW_CORNER=ff TOP_CROSS_IN=9_cts_local TOP_CROSS_OUT=9_cts_ff,9_cts_ff)
	$(call top_run,openroad -no_init -exit $(TOP_FLOW)/cross.tcl,FLOW_CORNER=ss TOP_CROSS_IN=9_cts_ff TOP_CROSS_OUT=9_cts,9_cts_ss)
	@cat $(@D)/reports/9_cts_ff.cross.rpt $(@D)/reports/9_cts.cross.rpt

top-cts: $(TOP_BUILD)/9_cts.odb

# Global routing with repair
$(TOP_BUILD)/10_groute.stamp: $(TOP_BUILD)/9_cts.odb top-always
	@$(call top_stamp,$< $(TOP_SDC) $(TOP_FLOW)/groute.tcl flow/common/chains.tcl $(TOP_COMMON) $(TOP_VIEWS))

$(TOP_BUILD)/10_groute.odb: $(TOP_BUILD)/10_groute.stamp
	$(call top_run,openroad -no_init -exit $(TOP_FLOW)/groute.tcl)

top-groute: $(TOP_BUILD)/10_groute.odb

# Detailed routing
$(TOP_BUILD)/11_route.stamp: $(TOP_BUILD)/10_groute.odb top-always
	@$(call top_stamp,$< $(TOP_SDC) $(TOP_FLOW)/droute.tcl $(TOP_COMMON) $(TOP_VIEWS))

$(TOP_BUILD)/11_route.odb: $(TOP_BUILD)/11_route.stamp
	$(call top_run,openroad -no_init -exit $(TOP_FLOW)/droute.tcl)

top-droute: $(TOP_BUILD)/11_route.odb

# Repair after detailed routing, in two rounds. A round extracts a routed
# database, repairs setup and slew at SS on its wires, sizes the clock drivers of
# slow clock pins at TT, repairs hold in a session of each corner, and routes the
# whole design again in detail on the guides, which the edit sessions keep for
# every net that they leave alone. The second round repairs what the first one's
# route changed: in the first round's route, the nets that the repair had changed
# took new guides among the kept ones, and a few of them came out on the lower
# layers (run record top-eco-guides). The final ECO reads the second round's
# database and routes the whole design again, so markers left here are its work.
top_eco = $(call top_run,openroad -no_init -exit $(TOP_FLOW)/eco.tcl,TOP_ECO_STEP=$(1) TOP_ECO_IN=$(2) TOP_ECO_OUT=$(3) TOP_ECO_ROUTED=$(4) TOP_ECO_REPORT=$(5) $(6),$(3))

# One round: the routed database $(1), the round's name $(2), its result $(3)
define top_eco_round
$(call top_run,openroad -no_init -exit $(TOP_FLOW)/extract.tcl,TOP_EXTRACT_STAGE=$(1),$(1)_extract)
$(call top_eco,repair,$(1),$(2)_repair,$(1),$(2))
$(call top_eco,clock,$(2)_repair,$(2)_clock,$(1),$(2),FLOW_CORNER=tt)
$(call top_eco,hold,$(2)_clock,$(2)_ff,$(1),$(2),FLOW_CORNER=ff)
$(call top_eco,hold,$(2)_ff,$(2)_tt,$(1),$(2),FLOW_CORNER=tt)
$(call top_eco,hold,$(2)_tt,$(2)_ss,$(1),$(2),FLOW_CORNER=ss)
$(call top_eco,route,$(2)_ss,$(3),$(1),$(2))
endef

$(TOP_BUILD)/11_eco.stamp: $(TOP_BUILD)/11_route.odb top-always
	@$(call top_stamp,$< $(TOP_SDC) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/extract.tcl flow/common/repair.tcl $(TOP_COMMON) $(TOP_VIEWS))

$(TOP_BUILD)/11_eco.odb: $(TOP_BUILD)/11_eco.stamp
	$(call top_eco_round,11_route,11_eco,11_eco_round1)
	$(call top_eco_round,11_eco_round1,11_eco2,11_eco)
	@cat $(@D)/reports/11_eco.rpt $(@D)/reports/11_eco2.rpt

.PHONY: top-eco
top-eco: $(TOP_BUILD)/11_eco.odb

# The markers that the repaired top's routing left, routed again. Outside the
# chain since the final ECO reads the repair's database: on the top at 8eeb45e its
# router sat over 30 minutes on one worker with 47 markers
$(TOP_BUILD)/11_fix.stamp: $(TOP_BUILD)/11_eco.odb top-always
	@$(call top_stamp,$< $(@D)/reports/eco_drc.rpt $(TOP_FLOW)/fix.tcl flow/common/repair.tcl $(TOP_COMMON))

$(TOP_BUILD)/11_fix.odb: $(TOP_BUILD)/11_fix.stamp
	$(call top_run,openroad -no_init -exit $(TOP_FLOW)/fix.tcl)
	@cat $(@D)/reports/11_fix.rpt

.PHONY: top-fix
top-fix: $(TOP_BUILD)/11_fix.odb

# Final ECO on the routed top: the grid's stacks with split cuts, drivers over 90%
# of the slew limit, and the paths into partition inputs later than their budget
$(TOP_BUILD)/11_final_eco_full.stamp: $(TOP_BUILD)/11_eco.odb top-always
	@$(call top_stamp,$< $(TOP_SDC) $(TOP_FLOW)/final_eco.tcl $(TOP_FLOW)/final_eco_lib.tcl flow/common/repair.tcl $(TOP_COMMON) $(TOP_VIEWS))

$(TOP_BUILD)/11_final_eco_full.odb: $(TOP_BUILD)/11_final_eco_full.stamp
	$(call top_run,openroad -no_init -exit $(TOP_FLOW)/final_eco.tcl)
	@cat $(@D)/reports/11_final_eco_full.rpt

# Then setup and slew on its wires, and the last paths: delay stages at the
# partitions' taps for the output ports' budgets, loads moved ahead of hold cells
# that they do not need, hold at SS, the late partition inputs, and long wires on
# setup paths under 0 ps, with the whole design routed again after such edits and
# the H-tree's root net on guides of its own
$(TOP_BUILD)/11_final_eco.stamp: $(TOP_BUILD)/11_final_eco_full.odb top-always
	@$(call top_stamp,$< $(@D)/reports/final_eco/eco_drc.rpt $(TOP_BUILD)/11_eco.odb $(TOP_BUILD)/htree_nets.txt $(TOP_SDC) $(TOP_FLOW)/final_eco_routed.tcl $(TOP_FLOW)/final_eco_lib.tcl $(TOP_FLOW)/htree_lib.tcl flow/common/repair.tcl $(TOP_COMMON) $(TOP_VIEWS))

$(TOP_BUILD)/11_final_eco.odb: $(TOP_BUILD)/11_final_eco.stamp
	$(call top_run,openroad -no_init -exit $(TOP_FLOW)/final_eco_routed.tcl)
	@cat $(@D)/reports/11_final_eco.rpt

.PHONY: top-final-eco
top-final-eco: $(TOP_BUILD)/11_final_eco.odb

# Fill, final checkpoint, netlist and parasitics
$(TOP_BUILD)/12_final.stamp: $(TOP_BUILD)/11_final_eco.odb top-always
	@$(call top_stamp,$< $(TOP_SDC) $(TOP_FLOW)/finish.tcl $(TOP_COMMON) $(TOP_VIEWS))

$(TOP_BUILD)/12_final.odb: $(TOP_BUILD)/12_final.stamp
	$(call top_run,openroad -no_init -exit $(TOP_FLOW)/finish.tcl)

top-finish: $(TOP_BUILD)/12_final.odb

# Routed H-tree's wire on each layer
.PHONY: top-htree-layers
top-htree-layers: $(TOP_BUILD)/12_final.odb
	python3 scripts/htree_layers.py $(TOP_BUILD)/htree_nets_final.txt $(TOP_BUILD)/12_final.def $(TOP_BUILD)/reports/htree_layers.rpt

# GDS with the partitions' own layouts
TOP_GDS_INPUTS = $(TOP_BUILD)/12_final.odb build/mtr_meter/stamps/gds build/mtr_lookup/stamps/gds flow/common/gds.py

$(TOP_BUILD)/12_final.gds: $(TOP_GDS_INPUTS)
	@echo "top: gds"
	$(PYTHON_EXE) flow/common/gds.py $(TOP_BUILD)/12_final.def $@ $(FLOW_KIT_LYT) $(FLOW_KIT_LEFS) \
	  $(foreach macro,$(mtr_meter_SRAMS) $(mtr_lookup_SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	  $(TOP_METER_VIEWS)/mtr_meter.lef $(TOP_LOOKUP_VIEWS)/mtr_lookup.lef \
	  build/mtr_meter/12_final.gds build/mtr_lookup/12_final.gds $(FLOW_KIT_GDS) > $(TOP_BUILD)/logs/gds.log 2>&1 || \
	  { tail -n 20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@tail -n 1 $(TOP_BUILD)/logs/gds.log

top-gds: $(TOP_BUILD)/12_final.gds
top-final: top-gds

# Pictures of the routed levels for runs/
.PHONY: routed-pictures
routed-pictures:
	@for level in mtr_meter mtr_lookup; do \
	  FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/common/routed_picture.py build/$$level/12_final.gds runs/$$level-routed.png 1200 || exit 1; \
	done
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/common/routed_picture.py build/mtr_top/12_final.gds runs/mtr_top-routed.png 1800 \
	  mtr_meter,mtr_lookup

# Show that the GDS stage fails when a partition copy misses its box: one meter copy
# in each orientation, its layout moved by (1.0, 0.5) um
GDS_FAIL := build/gds_fail
.PHONY: gds-fail
gds-fail: build/mtr_meter/stamps/gds build/mtr_meter/stamps/views
	@rm -rf $(GDS_FAIL) && mkdir -p $(GDS_FAIL)
	@echo "[gds-fail] shifted_partition: merging eight meter copies with a moved layout"
	@$(PYTHON_EXE) tests/cases/gds/shifted_partition.py build/mtr_meter/views/mtr_meter.lef build/mtr_meter/12_final.gds $(GDS_FAIL) shift
	@if $(PYTHON_EXE) flow/common/gds.py $(GDS_FAIL)/orientations_shift.def $(GDS_FAIL)/orientations_shift.gds $(FLOW_KIT_LYT) \
	  $(firstword $(FLOW_KIT_LEFS)) build/mtr_meter/views/mtr_meter.lef $(GDS_FAIL)/mtr_meter_shift.gds > $(GDS_FAIL)/shift.log 2>&1; then \
	  echo "[gds-fail] shifted_partition: FAIL, the merge accepted it"; exit 1; \
	elif [ "$$(grep -c '^gds: ERROR block .* does not cover the DEF box' $(GDS_FAIL)/shift.log)" != 8 ]; then \
	  echo "[gds-fail] shifted_partition: FAIL, stopped for another reason"; tail -n 5 $(GDS_FAIL)/shift.log; exit 1; \
	else \
	  echo "[gds-fail] shifted_partition: PASS, $$(tail -n 1 $(GDS_FAIL)/shift.log)"; \
	fi
