# Partition dpu, compact outline: release 1.1's function (the RTL with ECO 1's patch) at 800 MHz, laid
# out again on a smaller outline with 1.0's ports and pin order. Stages run again only when the content
# of their inputs changes, as the 1.0 partition's do.

DPU_COMPACT_BUILD := build/dpu_compact
DPU_COMPACT_SYNTH := build/synth/dpu_compact
DPU_COMPACT_RTL := $(ECO1_DPU_RTL)
DPU_COMPACT_SDC := constraints/dpu_compact/func.sdc
DPU_COMPACT_CONSTRAINTS := $(sort $(wildcard constraints/dpu_compact/*.sdc)) /opt/signoff/sdc.tcl
DPU_COMPACT_SETUP := flow/dpu_compact/setup.tcl $(DPU_FLOW_LIB)
# The order of the north pins, from the 1.0 layout (make pin-tables-compact writes it again)
DPU_COMPACT_PIN_ORDER := flow/dpu_compact/north_pins.txt

# Synthesis of the patched copies at 1.25 ns
$(DPU_COMPACT_SYNTH)/inputs.sha256: $(ECO1)/sources.done FORCE
	$(call content_stamp,"$$($(SYNTH) --version)" threads=$(THREADS),$(DPU_COMPACT_RTL) $(DPU_COMPACT_CONSTRAINTS) tools/synth.tcl flow/lib/kit.tcl)

$(DPU_COMPACT_SYNTH)/dpu.v: $(DPU_COMPACT_SYNTH)/inputs.sha256
	$(SYNTH_RUN) top=dpu out=$(DPU_COMPACT_SYNTH) sdc=$(DPU_COMPACT_SDC) files="$(DPU_COMPACT_RTL)" > $(DPU_COMPACT_SYNTH)/synth.log 2>&1; \
	    status=$$?; grep -E '$(SYNTH_LOG_LINES)' $(DPU_COMPACT_SYNTH)/synth.log; exit $$status

# Floorplan: outline from the macro arrangement, macros, scan flops, taps, grid and pins
$(DPU_COMPACT_BUILD)/floorplan.sha256: $(DPU_COMPACT_SYNTH)/dpu.v FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_COMPACT_SYNTH)/dpu.v $(DPU_COMPACT_PIN_ORDER) flow/dpu_cluster/partition_pins.tcl \
	    $(DPU_COMPACT_CONSTRAINTS) $(DPU_COMPACT_SETUP) flow/dpu_compact/floorplan.tcl)

$(DPU_COMPACT_BUILD)/2_floorplan.odb: $(DPU_COMPACT_BUILD)/floorplan.sha256
	$(PNR_RUN) $(PNR_LOG) $(DPU_COMPACT_BUILD)/floorplan.log flow/dpu_compact/floorplan.tcl > /dev/null

# Placement: scan chains, timing-driven placement and repair
$(DPU_COMPACT_BUILD)/place.sha256: $(DPU_COMPACT_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_COMPACT_BUILD)/2_floorplan.odb $(DPU_COMPACT_CONSTRAINTS) \
	    $(DPU_COMPACT_SETUP) flow/dpu_compact/place.tcl)

$(DPU_COMPACT_BUILD)/3_place.odb: $(DPU_COMPACT_BUILD)/place.sha256
	$(PNR_RUN) $(PNR_LOG) $(DPU_COMPACT_BUILD)/place.log flow/dpu_compact/place.tcl > /dev/null
	@cat $(DPU_COMPACT_BUILD)/reports/3_place.summary.txt

# Clock trees, port budgets on the built tree, setup and hold repair
$(DPU_COMPACT_BUILD)/clock.sha256: $(DPU_COMPACT_BUILD)/3_place.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_COMPACT_BUILD)/3_place.odb $(DPU_COMPACT_CONSTRAINTS) \
	    $(DPU_COMPACT_SETUP) flow/dpu_compact/clock.tcl)

$(DPU_COMPACT_BUILD)/4_cts.odb: $(DPU_COMPACT_BUILD)/clock.sha256
	$(PNR_RUN) $(PNR_LOG) $(DPU_COMPACT_BUILD)/clock.log flow/dpu_compact/clock.tcl > /dev/null
	@cat $(DPU_COMPACT_BUILD)/reports/4_cts.summary.txt

# Global route, repair on routed estimates, fill, detailed route and antennas
$(DPU_COMPACT_BUILD)/route.sha256: $(DPU_COMPACT_BUILD)/4_cts.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_COMPACT_BUILD)/4_cts.odb $(DPU_COMPACT_CONSTRAINTS) \
	    $(DPU_COMPACT_SETUP) flow/dpu_compact/route.tcl)

$(DPU_COMPACT_BUILD)/5_route.odb: $(DPU_COMPACT_BUILD)/route.sha256
	$(PNR_RUN) $(PNR_LOG) $(DPU_COMPACT_BUILD)/route.log flow/dpu_compact/route.tcl > /dev/null
	@cat $(DPU_COMPACT_BUILD)/reports/5_groute_repair.scenes.txt

# Final database, netlist and parasitics, and timing on them
$(DPU_COMPACT_BUILD)/final.sha256: $(DPU_COMPACT_BUILD)/5_route.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_COMPACT_BUILD)/5_route.odb $(DPU_COMPACT_CONSTRAINTS) \
	    $(DPU_COMPACT_SETUP) flow/dpu_compact/finish.tcl flow/dpu_compact/pin_buffers.tcl)

$(DPU_COMPACT_BUILD)/6_final.odb $(DPU_COMPACT_BUILD)/6_final.def $(DPU_COMPACT_BUILD)/6_final.v $(DPU_COMPACT_BUILD)/6_final.spef &: \
    $(DPU_COMPACT_BUILD)/final.sha256
	$(PNR_RUN) $(PNR_LOG) $(DPU_COMPACT_BUILD)/finish.log flow/dpu_compact/finish.tcl > /dev/null
	@cat $(DPU_COMPACT_BUILD)/reports/6_final.scenes.txt $(DPU_COMPACT_BUILD)/reports/6_final.clock_slew.txt

$(DPU_COMPACT_BUILD)/6_final.gds: $(DPU_COMPACT_BUILD)/6_final.def flow/lib/stream.py
	klayout -zz -rd def_file=$(DPU_COMPACT_BUILD)/6_final.def -rd gds_file=$@ -rd top=dpu -rd tech=$(DPU_KIT)/KLayout/asap7.lyt \
	    -rd lefs="$(DPU_KIT_LEFS)" -rd cells="$(DPU_KIT_GDS)" -rd allow_empty='fake.*' -r flow/lib/stream.py \
	    > $(DPU_COMPACT_BUILD)/gds.log 2>&1; status=$$?; grep '^stream:' $(DPU_COMPACT_BUILD)/gds.log; exit $$status

# Views for the top: the abstract and a timing view at each corner, each in a session of its own.
# The timing views read the sign-off command's own extraction of the final DEF, so that the top and
# flat timing see the same parasitics inside the partition.
DPU_COMPACT_VIEWS := $(DPU_COMPACT_BUILD)/dpu.lef $(DPU_COMPACT_BUILD)/dpu_slow.lib $(DPU_COMPACT_BUILD)/dpu_typ.lib $(DPU_COMPACT_BUILD)/dpu_fast.lib
DPU_COMPACT_EXTRACTION := $(DPU_COMPACT_BUILD)/extraction

$(DPU_COMPACT_EXTRACTION)/inputs.sha256: $(DPU_COMPACT_BUILD)/6_final.gds FORCE
	@mkdir -p $(DPU_COMPACT_EXTRACTION)
	$(call content_stamp,"$$(signoff --version 2>&1 | head -1)",$(DPU_COMPACT_BUILD)/6_final.def signoff/dpu_compact.toml \
	    signoff/dpu_compact.limits.toml)

$(DPU_COMPACT_EXTRACTION)/parasitics/SS.spef: $(DPU_COMPACT_EXTRACTION)/inputs.sha256
	signoff run signoff/dpu_compact.toml --only parasitics --out $(DPU_COMPACT_EXTRACTION)/parasitics-run \
	    > $(DPU_COMPACT_EXTRACTION)/signoff.log 2>&1; status=$$?; tail -2 $(DPU_COMPACT_EXTRACTION)/signoff.log; \
	    grep -q '^PASS  parasitics' $(DPU_COMPACT_EXTRACTION)/signoff.log || exit 1; \
	    rm -rf $(DPU_COMPACT_EXTRACTION)/parasitics; mkdir -p $(DPU_COMPACT_EXTRACTION)/parasitics; \
	    for corner in SS TT FF; do cp $(DPU_COMPACT_EXTRACTION)/parasitics-run/parasitics/$$corner.spef $(DPU_COMPACT_EXTRACTION)/parasitics/ || exit 1; done; \
	    rm -rf $(DPU_COMPACT_EXTRACTION)/parasitics-run; exit $$status

$(DPU_COMPACT_BUILD)/views.sha256: $(DPU_COMPACT_BUILD)/6_final.odb $(DPU_COMPACT_EXTRACTION)/parasitics/SS.spef FORCE
	$(call content_stamp,"$$($(PNR) --version)",$(DPU_COMPACT_BUILD)/6_final.odb $(DPU_COMPACT_EXTRACTION)/parasitics/SS.spef \
	    $(DPU_COMPACT_EXTRACTION)/parasitics/TT.spef $(DPU_COMPACT_EXTRACTION)/parasitics/FF.spef \
	    $(DPU_COMPACT_CONSTRAINTS) $(DPU_COMPACT_SETUP) flow/dpu_compact/views.tcl)

$(DPU_COMPACT_BUILD)/dpu.lef: $(DPU_COMPACT_BUILD)/views.sha256
	VIEW=lef $(PNR_RUN) $(PNR_LOG) $(DPU_COMPACT_BUILD)/views_lef.log flow/dpu_compact/views.tcl > /dev/null

$(DPU_COMPACT_BUILD)/dpu_%.lib: $(DPU_COMPACT_BUILD)/views.sha256
	VIEW=$* SPEF_DIR=$(DPU_COMPACT_EXTRACTION)/parasitics $(PNR_RUN) $(PNR_LOG) $(DPU_COMPACT_BUILD)/views_$*.log \
	    flow/dpu_compact/views.tcl > /dev/null

runs/dpu_compact-layout.png: $(DPU_COMPACT_BUILD)/6_final.def flow/dpu/image.tcl
	DEF=$(DPU_COMPACT_BUILD)/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/dpu/image.tcl \
	    > $(DPU_COMPACT_BUILD)/image.log 2>&1

# The floorplan and scan targets of the placed layout are checked by scripts/floorplan_compact.mk.

# Equivalence of the placed netlist with the patched RTL
equiv-dpu_compact: $(DPU_COMPACT_BUILD)/3_place.odb
	tools/equiv.sh dpu $(DPU_COMPACT_BUILD)/3_place.v "$(DPU_COMPACT_RTL)" $(DPU_COMPACT_SYNTH)/stages

# Early sign-off on the placed DEF, in a folder of its own so that a whole run's results stay
early-dpu_compact: $(DPU_COMPACT_BUILD)/3_place.odb
	signoff run signoff/dpu_compact.toml --early $(DPU_COMPACT_BUILD)/3_place.def --out build/signoff/early-dpu_compact

.PHONY: synth-dpu_compact floorplan-dpu_compact place-dpu_compact clock-dpu_compact route-dpu_compact final-dpu_compact \
    equiv-dpu_compact early-dpu_compact
synth-dpu_compact: $(DPU_COMPACT_SYNTH)/dpu.v
floorplan-dpu_compact: $(DPU_COMPACT_BUILD)/2_floorplan.odb
place-dpu_compact: $(DPU_COMPACT_BUILD)/3_place.odb
clock-dpu_compact: $(DPU_COMPACT_BUILD)/4_cts.odb
route-dpu_compact: $(DPU_COMPACT_BUILD)/5_route.odb
final-dpu_compact: $(DPU_COMPACT_BUILD)/6_final.gds $(DPU_COMPACT_VIEWS) runs/dpu_compact-layout.png

# Floorplan trials: floorplan, placement and global route of one macro arrangement in a folder of its
# own (make trial-dpu_compact TRIAL=name ARRANGEMENT=six_two PAIR_GAP=9.6 MIDDLE_BAND=11.01
# ADJUSTMENTS="M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25")
TRIAL ?= six_two
ARRANGEMENT ?= six_two
PAIR_GAP ?= 9.6
MIDDLE_BAND ?= 11.01
ADJUSTMENTS ?= M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25
.PHONY: trial-dpu_compact
trial-dpu_compact: $(DPU_COMPACT_SYNTH)/dpu.v
	@mkdir -p build/dpu_compact_trial/$(TRIAL)
	export COMPACT_TRIAL=$(TRIAL) COMPACT_ARRANGEMENT=$(ARRANGEMENT) COMPACT_PAIR_GAP=$(PAIR_GAP) \
	    COMPACT_MIDDLE_BAND=$(MIDDLE_BAND) COMPACT_LAYER_ADJUSTMENTS="$(ADJUSTMENTS)"; \
	for stage in floorplan place trial_route; do \
	    $(PNR_RUN) $(PNR_LOG) build/dpu_compact_trial/$(TRIAL)/$$stage.log flow/dpu_compact/$$stage.tcl > /dev/null || exit 1; \
	done; cat build/dpu_compact_trial/$(TRIAL)/reports/floorplan.txt build/dpu_compact_trial/$(TRIAL)/reports/3_place.summary.txt; \
	grep -E '^trial:' build/dpu_compact_trial/$(TRIAL)/trial_route.log

# Standard-cell area of the modules that share the middle band, each synthesized alone as for the
# partition, against the band's placeable area
DPU_COMPACT_MODULES := dpu_dma dpu_wmem dpu_lsu
.PHONY: module-areas-dpu_compact
module-areas-dpu_compact: $(ECO1)/sources.done
	@for module in $(DPU_COMPACT_MODULES); do \
	    out=$(DPU_COMPACT_SYNTH)/modules/$$module; mkdir -p $$out; \
	    $(SYNTH_RUN) top=$$module out=$$out sdc=$(DPU_COMPACT_SDC) files="$(DPU_COMPACT_RTL)" > $$out/synth.log 2>&1 || exit 1; \
	    python3 scripts/module_area.py $$module $$out/cells.txt || exit 1; \
	done | tee $(DPU_COMPACT_SYNTH)/modules/areas.txt

# Pin order tables of the compact outline, from the 1.0 layouts: the partition's north edge and the
# top's west edge. They are committed; the sign-off's [frozen] pin order holds both levels to 1.0.
.PHONY: pin-tables-compact
pin-tables-compact: $(DPU_BUILD)/6_final.def $(DPU_CLUSTER_BUILD)/6_final.def flow/lib/pin_table.py
	python3 flow/lib/pin_table.py north $(DPU_BUILD)/6_final.def flow/dpu_compact/north_pins.txt
	python3 flow/lib/pin_table.py west $(DPU_CLUSTER_BUILD)/6_final.def flow/dpu_cluster_compact/west_pins.txt
