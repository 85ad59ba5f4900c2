# Partition dpu, spare cells (release 1.4): the compact outline again from synthesis, with spare groups
# placed before the clock tree and the scan chains. Every stage but placement is the compact
# outline's own script, run on this build with the spare settings (flow/dpu_spare/stage.tcl).

DPU_SPARE_BUILD := build/dpu_spare
DPU_SPARE_SYNTH := build/synth/dpu_spare
DPU_SPARE_RTL := $(ECO1_DPU_RTL)
DPU_SPARE_SDC := constraints/dpu_compact/func.sdc
DPU_SPARE_CONSTRAINTS := $(sort $(wildcard constraints/dpu_compact/*.sdc)) /opt/signoff/sdc.tcl
DPU_SPARE_SETUP := flow/dpu_spare/setup.tcl flow/dpu_spare/stage.tcl flow/dpu_compact/setup.tcl $(DPU_FLOW_LIB)
DPU_SPARE_STAGE = STAGE=$(1) $(PNR_RUN) $(PNR_LOG) $(DPU_SPARE_BUILD)/$(2).log flow/dpu_spare/stage.tcl > /dev/null

# Synthesis of the patched copies at 1.25 ns, as for the compact outline
$(DPU_SPARE_SYNTH)/inputs.sha256: $(ECO1)/sources.done FORCE
	$(call content_stamp,"$$($(SYNTH) --version)" threads=$(THREADS),$(DPU_SPARE_RTL) $(DPU_SPARE_CONSTRAINTS) tools/synth.tcl flow/lib/kit.tcl)

$(DPU_SPARE_SYNTH)/dpu.v: $(DPU_SPARE_SYNTH)/inputs.sha256
	$(SYNTH_RUN) top=dpu out=$(DPU_SPARE_SYNTH) sdc=$(DPU_SPARE_SDC) files="$(DPU_SPARE_RTL)" > $(DPU_SPARE_SYNTH)/synth.log 2>&1; \
	    status=$$?; grep -E '$(SYNTH_LOG_LINES)' $(DPU_SPARE_SYNTH)/synth.log; exit $$status

# Floorplan: the compact outline's
$(DPU_SPARE_BUILD)/floorplan.sha256: $(DPU_SPARE_SYNTH)/dpu.v FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_SPARE_SYNTH)/dpu.v $(DPU_COMPACT_PIN_ORDER) flow/dpu_cluster/partition_pins.tcl \
	    $(DPU_SPARE_CONSTRAINTS) $(DPU_SPARE_SETUP) flow/dpu_compact/floorplan.tcl)

$(DPU_SPARE_BUILD)/2_floorplan.odb: $(DPU_SPARE_BUILD)/floorplan.sha256
	$(call DPU_SPARE_STAGE,floorplan,floorplan)

# Placement: first placement, spare groups, scan chains, timing-driven placement and repair
$(DPU_SPARE_BUILD)/place.sha256: $(DPU_SPARE_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_SPARE_BUILD)/2_floorplan.odb $(DPU_SPARE_CONSTRAINTS) \
	    $(DPU_SPARE_SETUP) flow/spare/spare.tcl flow/dpu_spare/spare_sites.txt flow/dpu_spare/place.tcl)

$(DPU_SPARE_BUILD)/3_place.odb: $(DPU_SPARE_BUILD)/place.sha256
	$(PNR_RUN) $(PNR_LOG) $(DPU_SPARE_BUILD)/place.log flow/dpu_spare/place.tcl > /dev/null
	@cat $(DPU_SPARE_BUILD)/reports/3_place.summary.txt

# Clock trees, port budgets on the built tree, setup and hold repair
$(DPU_SPARE_BUILD)/clock.sha256: $(DPU_SPARE_BUILD)/3_place.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_SPARE_BUILD)/3_place.odb $(DPU_SPARE_CONSTRAINTS) \
	    $(DPU_SPARE_SETUP) flow/dpu_compact/clock.tcl)

$(DPU_SPARE_BUILD)/4_cts.odb: $(DPU_SPARE_BUILD)/clock.sha256
	$(call DPU_SPARE_STAGE,clock,clock)
	@cat $(DPU_SPARE_BUILD)/reports/4_cts.summary.txt

# Global route, repair on routed estimates, fill, detailed route and antennas
$(DPU_SPARE_BUILD)/route.sha256: $(DPU_SPARE_BUILD)/4_cts.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_SPARE_BUILD)/4_cts.odb $(DPU_SPARE_CONSTRAINTS) \
	    $(DPU_SPARE_SETUP) flow/dpu_compact/route.tcl)

$(DPU_SPARE_BUILD)/5_route.odb: $(DPU_SPARE_BUILD)/route.sha256
	$(call DPU_SPARE_STAGE,route,route)
	@cat $(DPU_SPARE_BUILD)/reports/5_groute_repair.scenes.txt

# Final database, netlist and parasitics, and timing on them
$(DPU_SPARE_BUILD)/final.sha256: $(DPU_SPARE_BUILD)/5_route.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_SPARE_BUILD)/5_route.odb $(DPU_SPARE_CONSTRAINTS) \
	    $(DPU_SPARE_SETUP) flow/dpu_compact/finish.tcl flow/dpu_compact/pin_buffers.tcl)

$(DPU_SPARE_BUILD)/6_final.odb $(DPU_SPARE_BUILD)/6_final.def $(DPU_SPARE_BUILD)/6_final.v $(DPU_SPARE_BUILD)/6_final.spef &: \
    $(DPU_SPARE_BUILD)/final.sha256
	$(call DPU_SPARE_STAGE,finish,finish)
	@cat $(DPU_SPARE_BUILD)/reports/6_final.scenes.txt $(DPU_SPARE_BUILD)/reports/6_final.clock_slew.txt

$(DPU_SPARE_BUILD)/6_final.gds: $(DPU_SPARE_BUILD)/6_final.def flow/lib/stream.py
	klayout -zz -rd def_file=$(DPU_SPARE_BUILD)/6_final.def -rd gds_file=$@ -rd top=dpu -rd tech=$(DPU_KIT)/KLayout/asap7.lyt \
	    -rd lefs="$(DPU_KIT_LEFS)" -rd cells="$(DPU_KIT_GDS)" -rd allow_empty='fake.*' -r flow/lib/stream.py \
	    > $(DPU_SPARE_BUILD)/gds.log 2>&1; status=$$?; grep '^stream:' $(DPU_SPARE_BUILD)/gds.log; exit $$status

# Views for the top, from the sign-off command's own extraction of the final DEF, as for the compact outline
DPU_SPARE_VIEWS := $(DPU_SPARE_BUILD)/dpu.lef $(DPU_SPARE_BUILD)/dpu_slow.lib $(DPU_SPARE_BUILD)/dpu_typ.lib $(DPU_SPARE_BUILD)/dpu_fast.lib
DPU_SPARE_EXTRACTION := $(DPU_SPARE_BUILD)/extraction

$(DPU_SPARE_EXTRACTION)/inputs.sha256: $(DPU_SPARE_BUILD)/6_final.gds FORCE
	@mkdir -p $(DPU_SPARE_EXTRACTION)
	$(call content_stamp,"$$(signoff --version 2>&1 | head -1)",$(DPU_SPARE_BUILD)/6_final.def signoff/dpu_spare.toml \
	    signoff/dpu_spare.limits.toml)

$(DPU_SPARE_EXTRACTION)/parasitics/SS.spef: $(DPU_SPARE_EXTRACTION)/inputs.sha256
	signoff run signoff/dpu_spare.toml --only parasitics --out $(DPU_SPARE_EXTRACTION)/parasitics-run \
	    > $(DPU_SPARE_EXTRACTION)/signoff.log 2>&1; status=$$?; tail -2 $(DPU_SPARE_EXTRACTION)/signoff.log; \
	    grep -q '^PASS  parasitics' $(DPU_SPARE_EXTRACTION)/signoff.log || exit 1; \
	    rm -rf $(DPU_SPARE_EXTRACTION)/parasitics; mkdir -p $(DPU_SPARE_EXTRACTION)/parasitics; \
	    for corner in SS TT FF; do cp $(DPU_SPARE_EXTRACTION)/parasitics-run/parasitics/$$corner.spef $(DPU_SPARE_EXTRACTION)/parasitics/ || exit 1; done; \
	    rm -rf $(DPU_SPARE_EXTRACTION)/parasitics-run; exit $$status

$(DPU_SPARE_BUILD)/views.sha256: $(DPU_SPARE_BUILD)/6_final.odb $(DPU_SPARE_EXTRACTION)/parasitics/SS.spef FORCE
	$(call content_stamp,"$$($(PNR) --version)",$(DPU_SPARE_BUILD)/6_final.odb $(DPU_SPARE_EXTRACTION)/parasitics/SS.spef \
	    $(DPU_SPARE_EXTRACTION)/parasitics/TT.spef $(DPU_SPARE_EXTRACTION)/parasitics/FF.spef \
	    $(DPU_SPARE_CONSTRAINTS) $(DPU_SPARE_SETUP) flow/dpu_compact/views.tcl)

$(DPU_SPARE_BUILD)/dpu.lef: $(DPU_SPARE_BUILD)/views.sha256
	VIEW=lef $(call DPU_SPARE_STAGE,views,views_lef)

$(DPU_SPARE_BUILD)/dpu_%.lib: $(DPU_SPARE_BUILD)/views.sha256
	VIEW=$* SPEF_DIR=$(DPU_SPARE_EXTRACTION)/parasitics $(call DPU_SPARE_STAGE,views,views_$*)

runs/dpu_spare-layout.png: $(DPU_SPARE_BUILD)/6_final.def flow/dpu/image.tcl
	DEF=$(DPU_SPARE_BUILD)/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/dpu/image.tcl \
	    > $(DPU_SPARE_BUILD)/image.log 2>&1

# Spare sites from the compact outline's final layout: its cells, their clock branches and its global
# route. The committed sites came in three rounds, the second and third adding groups for what a
# placement with the earlier ones left out; those placements were made while the insertion was being
# written, so this target runs the first round alone and compares it with the committed file's first
# 48 groups, writing a picture of the congestion map and the sites beside it.
SPARE_SITES_BUILD := build/spare_sites
SPARE_SITES_DPU_ARGS := --free-clock clk --radius 20 --near 0.9 --adjust M2=0.25 M3=0.25 M4=0.25 M5=0.25 M6=0.10 \
    --exclude 100.6,95.8,106.7,165.3
SPARE_SITES_DPU_FIRST := 48

.PHONY: spare-sites-dpu
spare-sites-dpu: $(DPU_COMPACT_BUILD)/6_final.odb flow/spare/dump.tcl flow/spare/sites.py
	@mkdir -p $(SPARE_SITES_BUILD)
	DB=$(DPU_COMPACT_BUILD)/6_final.odb OUT=$(SPARE_SITES_BUILD)/dpu_compact $(PNR_RUN) $(PNR_LOG) $(SPARE_SITES_BUILD)/dpu_dump.log \
	    flow/spare/dump.tcl > /dev/null
	python3 flow/spare/sites.py --cells $(SPARE_SITES_BUILD)/dpu_compact.cells.tsv --guides $(SPARE_SITES_BUILD)/dpu_compact.guide \
	    $(SPARE_SITES_DPU_ARGS) --source "release 1.3's final partition layout" --out $(SPARE_SITES_BUILD)/dpu_spare_sites.txt \
	    --png $(SPARE_SITES_BUILD)/dpu_sites.png
	grep '^g' $(SPARE_SITES_BUILD)/dpu_spare_sites.txt > $(SPARE_SITES_BUILD)/dpu_first_round.txt
	grep '^g' flow/dpu_spare/spare_sites.txt | head -$(SPARE_SITES_DPU_FIRST) | diff - $(SPARE_SITES_BUILD)/dpu_first_round.txt && \
	    echo "spare-sites-dpu: the first $(SPARE_SITES_DPU_FIRST) committed sites stand"

# Equivalence of the placed netlist with the patched RTL
equiv-dpu_spare: $(DPU_SPARE_BUILD)/3_place.odb
	tools/equiv.sh dpu $(DPU_SPARE_BUILD)/3_place.v "$(DPU_SPARE_RTL)" $(DPU_SPARE_SYNTH)/stages

# Early sign-off on the placed DEF, in a folder of its own
early-dpu_spare: $(DPU_SPARE_BUILD)/3_place.odb
	signoff run signoff/dpu_spare.toml --early $(DPU_SPARE_BUILD)/3_place.def --out build/signoff/early-dpu_spare

.PHONY: synth-dpu_spare floorplan-dpu_spare place-dpu_spare clock-dpu_spare route-dpu_spare final-dpu_spare \
    equiv-dpu_spare early-dpu_spare
synth-dpu_spare: $(DPU_SPARE_SYNTH)/dpu.v
floorplan-dpu_spare: $(DPU_SPARE_BUILD)/2_floorplan.odb
place-dpu_spare: $(DPU_SPARE_BUILD)/3_place.odb
clock-dpu_spare: $(DPU_SPARE_BUILD)/4_cts.odb
route-dpu_spare: $(DPU_SPARE_BUILD)/5_route.odb
final-dpu_spare: $(DPU_SPARE_BUILD)/6_final.gds $(DPU_SPARE_VIEWS) runs/dpu_spare-layout.png runs/dpu_spare-congestion.png

# Congestion map of the final layout's last global route, with the spare groups marked
runs/dpu_spare-congestion.png: $(DPU_SPARE_BUILD)/6_final.odb flow/spare/dump.tcl flow/spare/congestion_map.py flow/spare/sites.py
	@mkdir -p $(SPARE_SITES_BUILD)
	DB=$(DPU_SPARE_BUILD)/6_final.odb OUT=$(SPARE_SITES_BUILD)/dpu_spare $(PNR_RUN) $(PNR_LOG) $(SPARE_SITES_BUILD)/dpu_spare_dump.log \
	    flow/spare/dump.tcl > /dev/null
	python3 flow/spare/congestion_map.py --cells $(SPARE_SITES_BUILD)/dpu_spare.cells.tsv --guides $(SPARE_SITES_BUILD)/dpu_spare.guide \
	    --adjust M2=0.25 M3=0.25 M4=0.25 M5=0.25 M6=0.10 --png $@

# M6 over the cell regions against the macros: the global route's demand and the detailed route's use
# per gcell, for the layer-wide M6 adjustment (runs/dpu_spare-layout.rst)
.PHONY: layer-use-dpu_spare layer-use-dpu_compact
layer-use-dpu_spare layer-use-dpu_compact: layer-use-%:
	python3 scripts/layer_use.py $* --tool "$(PNR) -exit -threads 2"

# Trial of a metal-only change on a copy of the routed partition, signed off against it
include flow/dpu_spare/metal_trial.mk
