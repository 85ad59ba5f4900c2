# Partition dpu after ECO 2 (release 1.5): release 1.4 laid out again from synthesis on the patched
# copies, with 1.4's spare groups, sites and stages. Every stage runs through flow/dpu_eco2/stage.tcl,
# which reads 1.4's placement script and the compact outline's other stages with this build's settings.

DPU_ECO2_BUILD := build/dpu_eco2
DPU_ECO2_SYNTH := build/synth/dpu_eco2
DPU_ECO2_RTL := $(ECO2_DPU_RTL)
DPU_ECO2_SDC := constraints/dpu_compact/func.sdc
DPU_ECO2_CONSTRAINTS := $(sort $(wildcard constraints/dpu_compact/*.sdc)) /opt/signoff/sdc.tcl
DPU_ECO2_SETUP := flow/dpu_eco2/setup.tcl flow/dpu_eco2/stage.tcl flow/dpu_spare/setup.tcl flow/dpu_compact/setup.tcl $(DPU_FLOW_LIB)
DPU_ECO2_STAGE = STAGE=$(1) $(PNR_RUN) $(PNR_LOG) $(DPU_ECO2_BUILD)/$(2).log flow/dpu_eco2/stage.tcl > /dev/null

# Synthesis of the patched copies at 1.25 ns, as for the compact outline
$(DPU_ECO2_SYNTH)/inputs.sha256: $(ECO2)/sources.done FORCE
	$(call content_stamp,"$$($(SYNTH) --version)" threads=$(THREADS),$(DPU_ECO2_RTL) $(DPU_ECO2_CONSTRAINTS) tools/synth.tcl flow/lib/kit.tcl)

$(DPU_ECO2_SYNTH)/dpu.v: $(DPU_ECO2_SYNTH)/inputs.sha256
	$(SYNTH_RUN) top=dpu out=$(DPU_ECO2_SYNTH) sdc=$(DPU_ECO2_SDC) files="$(DPU_ECO2_RTL)" > $(DPU_ECO2_SYNTH)/synth.log 2>&1; \
	    status=$$?; grep -E '$(SYNTH_LOG_LINES)' $(DPU_ECO2_SYNTH)/synth.log; exit $$status

# Floorplan: the compact outline's
$(DPU_ECO2_BUILD)/floorplan.sha256: $(DPU_ECO2_SYNTH)/dpu.v FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_ECO2_SYNTH)/dpu.v $(DPU_COMPACT_PIN_ORDER) flow/dpu_cluster/partition_pins.tcl \
	    $(DPU_ECO2_CONSTRAINTS) $(DPU_ECO2_SETUP) flow/dpu_compact/floorplan.tcl)

$(DPU_ECO2_BUILD)/2_floorplan.odb: $(DPU_ECO2_BUILD)/floorplan.sha256
	$(call DPU_ECO2_STAGE,floorplan,floorplan)

# Placement: 1.4's, with the first placement, spare groups, scan chains, timing-driven placement and repair
$(DPU_ECO2_BUILD)/place.sha256: $(DPU_ECO2_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_ECO2_BUILD)/2_floorplan.odb $(DPU_ECO2_CONSTRAINTS) \
	    $(DPU_ECO2_SETUP) flow/spare/spare.tcl flow/dpu_eco2/spare_sites.txt flow/dpu_spare/place.tcl)

$(DPU_ECO2_BUILD)/3_place.odb: $(DPU_ECO2_BUILD)/place.sha256
	$(call DPU_ECO2_STAGE,place,place)
	@cat $(DPU_ECO2_BUILD)/reports/3_place.summary.txt

# Clock trees, port budgets on the built tree, setup and hold repair
$(DPU_ECO2_BUILD)/clock.sha256: $(DPU_ECO2_BUILD)/3_place.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_ECO2_BUILD)/3_place.odb $(DPU_ECO2_CONSTRAINTS) \
	    $(DPU_ECO2_SETUP) flow/dpu_compact/clock.tcl)

$(DPU_ECO2_BUILD)/4_cts.odb: $(DPU_ECO2_BUILD)/clock.sha256
	$(call DPU_ECO2_STAGE,clock,clock)
	@cat $(DPU_ECO2_BUILD)/reports/4_cts.summary.txt

# Global route, repair on routed estimates, fill, detailed route and antennas
$(DPU_ECO2_BUILD)/route.sha256: $(DPU_ECO2_BUILD)/4_cts.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_ECO2_BUILD)/4_cts.odb $(DPU_ECO2_CONSTRAINTS) \
	    $(DPU_ECO2_SETUP) flow/dpu_compact/route.tcl)

$(DPU_ECO2_BUILD)/5_route.odb: $(DPU_ECO2_BUILD)/route.sha256
	$(call DPU_ECO2_STAGE,route,route)
	@cat $(DPU_ECO2_BUILD)/reports/5_groute_repair.scenes.txt

# Final database, netlist and parasitics, and timing on them
$(DPU_ECO2_BUILD)/final.sha256: $(DPU_ECO2_BUILD)/5_route.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_ECO2_BUILD)/5_route.odb $(DPU_ECO2_CONSTRAINTS) \
	    $(DPU_ECO2_SETUP) flow/dpu_compact/finish.tcl flow/dpu_compact/pin_buffers.tcl)

$(DPU_ECO2_BUILD)/6_final.odb $(DPU_ECO2_BUILD)/6_final.def $(DPU_ECO2_BUILD)/6_final.v $(DPU_ECO2_BUILD)/6_final.spef &: \
    $(DPU_ECO2_BUILD)/final.sha256
	$(call DPU_ECO2_STAGE,finish,finish)
	@cat $(DPU_ECO2_BUILD)/reports/6_final.scenes.txt $(DPU_ECO2_BUILD)/reports/6_final.clock_slew.txt

$(DPU_ECO2_BUILD)/6_final.gds: $(DPU_ECO2_BUILD)/6_final.def flow/lib/stream.py
	klayout -zz -rd def_file=$(DPU_ECO2_BUILD)/6_final.def -rd gds_file=$@ -rd top=dpu -rd tech=$(DPU_KIT)/KLayout/asap7.lyt \
	    -rd lefs="$(DPU_KIT_LEFS)" -rd cells="$(DPU_KIT_GDS)" -rd allow_empty='fake.*' -r flow/lib/stream.py \
	    > $(DPU_ECO2_BUILD)/gds.log 2>&1; status=$$?; grep '^stream:' $(DPU_ECO2_BUILD)/gds.log; exit $$status

# Views for the top, from the sign-off command's own extraction of the final DEF, as for the compact outline
DPU_ECO2_VIEWS := $(DPU_ECO2_BUILD)/dpu.lef $(DPU_ECO2_BUILD)/dpu_slow.lib $(DPU_ECO2_BUILD)/dpu_typ.lib $(DPU_ECO2_BUILD)/dpu_fast.lib
DPU_ECO2_EXTRACTION := $(DPU_ECO2_BUILD)/extraction

$(DPU_ECO2_EXTRACTION)/inputs.sha256: $(DPU_ECO2_BUILD)/6_final.gds FORCE
	@mkdir -p $(DPU_ECO2_EXTRACTION)
	$(call content_stamp,"$$(signoff --version 2>&1 | head -1)",$(DPU_ECO2_BUILD)/6_final.def signoff/dpu_eco2.toml \
	    signoff/dpu_spare.limits.toml)

$(DPU_ECO2_EXTRACTION)/parasitics/SS.spef: $(DPU_ECO2_EXTRACTION)/inputs.sha256
	signoff run signoff/dpu_eco2.toml --only parasitics --out $(DPU_ECO2_EXTRACTION)/parasitics-run \
	    > $(DPU_ECO2_EXTRACTION)/signoff.log 2>&1; status=$$?; tail -2 $(DPU_ECO2_EXTRACTION)/signoff.log; \
	    grep -q '^PASS  parasitics' $(DPU_ECO2_EXTRACTION)/signoff.log || exit 1; \
	    rm -rf $(DPU_ECO2_EXTRACTION)/parasitics; mkdir -p $(DPU_ECO2_EXTRACTION)/parasitics; \
	    for corner in SS TT FF; do cp $(DPU_ECO2_EXTRACTION)/parasitics-run/parasitics/$$corner.spef $(DPU_ECO2_EXTRACTION)/parasitics/ || exit 1; done; \
	    rm -rf $(DPU_ECO2_EXTRACTION)/parasitics-run; exit $$status

$(DPU_ECO2_BUILD)/views.sha256: $(DPU_ECO2_BUILD)/6_final.odb $(DPU_ECO2_EXTRACTION)/parasitics/SS.spef FORCE
	$(call content_stamp,"$$($(PNR) --version)",$(DPU_ECO2_BUILD)/6_final.odb $(DPU_ECO2_EXTRACTION)/parasitics/SS.spef \
	    $(DPU_ECO2_EXTRACTION)/parasitics/TT.spef $(DPU_ECO2_EXTRACTION)/parasitics/FF.spef \
	    $(DPU_ECO2_CONSTRAINTS) $(DPU_ECO2_SETUP) flow/dpu_compact/views.tcl flow/dpu_eco2/views.tcl $(PNR_VIEW_HOOK))

# Each view in a session of its own, through the layout tool's timing hook
DPU_ECO2_VIEW = STAGE=views VIEW_HOOK=$(PNR_VIEW_HOOK) $(PNR_RUN) $(PNR_LOG) $(DPU_ECO2_BUILD)/$(1).log flow/dpu_eco2/views.tcl > /dev/null

$(DPU_ECO2_BUILD)/dpu.lef: $(DPU_ECO2_BUILD)/views.sha256
	VIEW=lef $(call DPU_ECO2_VIEW,views_lef)

$(DPU_ECO2_BUILD)/dpu_%.lib: $(DPU_ECO2_BUILD)/views.sha256
	VIEW=$* SPEF_DIR=$(DPU_ECO2_EXTRACTION)/parasitics $(call DPU_ECO2_VIEW,views_$*)

runs/dpu_eco2-layout.png: $(DPU_ECO2_BUILD)/6_final.def flow/dpu/image.tcl
	DEF=$(DPU_ECO2_BUILD)/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/dpu/image.tcl \
	    > $(DPU_ECO2_BUILD)/image.log 2>&1

# Equivalence of the placed netlist with the patched RTL
equiv-dpu_eco2: $(DPU_ECO2_BUILD)/3_place.odb
	tools/equiv.sh dpu $(DPU_ECO2_BUILD)/3_place.v "$(DPU_ECO2_RTL)" $(DPU_ECO2_SYNTH)/stages

# Early sign-off on the placed DEF, in a folder of its own
early-dpu_eco2: $(DPU_ECO2_BUILD)/3_place.odb
	signoff run signoff/dpu_eco2.toml --early $(DPU_ECO2_BUILD)/3_place.def --out build/signoff/early-dpu_eco2

.PHONY: synth-dpu_eco2 floorplan-dpu_eco2 place-dpu_eco2 clock-dpu_eco2 route-dpu_eco2 final-dpu_eco2 \
    equiv-dpu_eco2 early-dpu_eco2
synth-dpu_eco2: $(DPU_ECO2_SYNTH)/dpu.v
floorplan-dpu_eco2: $(DPU_ECO2_BUILD)/2_floorplan.odb
place-dpu_eco2: $(DPU_ECO2_BUILD)/3_place.odb
clock-dpu_eco2: $(DPU_ECO2_BUILD)/4_cts.odb
route-dpu_eco2: $(DPU_ECO2_BUILD)/5_route.odb
final-dpu_eco2: $(DPU_ECO2_BUILD)/6_final.gds $(DPU_ECO2_VIEWS) runs/dpu_eco2-layout.png runs/dpu_eco2-congestion.png

# Congestion map of the final layout's last global route, with the spare groups marked
runs/dpu_eco2-congestion.png: $(DPU_ECO2_BUILD)/6_final.odb flow/spare/dump.tcl flow/spare/congestion_map.py flow/spare/sites.py
	@mkdir -p $(SPARE_SITES_BUILD)
	DB=$(DPU_ECO2_BUILD)/6_final.odb OUT=$(SPARE_SITES_BUILD)/dpu_eco2 $(PNR_RUN) $(PNR_LOG) $(SPARE_SITES_BUILD)/dpu_eco2_dump.log \
	    flow/spare/dump.tcl > /dev/null
	python3 flow/spare/congestion_map.py --cells $(SPARE_SITES_BUILD)/dpu_eco2.cells.tsv --guides $(SPARE_SITES_BUILD)/dpu_eco2.guide \
	    --adjust M2=0.25 M3=0.25 M4=0.25 M5=0.25 M6=0.10 --png $@
