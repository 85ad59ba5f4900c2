# Cluster top dpu_cluster, spare cells (release 1.4): the compact outline's top again from synthesis,
# among eight copies of the spare partition, with spare groups of its own placed before the clock
# tree and the scan segments. Every stage but placement is the compact top's own script, with this
# build and the spare partition's views in its environment.

DPU_CLUSTER_SPARE_BUILD := build/dpu_cluster_spare
DPU_CLUSTER_SPARE_SYNTH := $(DPU_CLUSTER_SPARE_BUILD)/synth
DPU_CLUSTER_SPARE_SDC := constraints/dpu_cluster_compact/func.sdc
DPU_CLUSTER_SPARE_CONSTRAINTS := $(sort $(wildcard constraints/dpu_cluster_compact/*.sdc)) /opt/signoff/sdc.tcl
DPU_CLUSTER_SPARE_RTL := $(ECO1_CLUSTER_RTL)
DPU_CLUSTER_SPARE_SETUP := flow/dpu_cluster_compact/setup.tcl flow/lib/kit.tcl
DPU_CLUSTER_SPARE_FLOW_LIB := flow/lib/flow.tcl flow/lib/clock.tcl flow/lib/scan.tcl flow/dpu_cluster_compact/scan.tcl flow/dpu_cluster_compact/modes.tcl \
    flow/dpu_cluster_compact/channel.tcl
DPU_CLUSTER_SPARE_CORNERS := slow fast typ

# The top takes at most four threads; the partition's runs need the rest.
$(DPU_CLUSTER_SPARE_BUILD)/%: THREADS := 4

# Partition views: the spare partition's abstract, timing views and GDS. They are built by their
# own targets, never from here: this file's stages run at four threads, and a prerequisite built from
# here would take that count into its own stamp.
DPU_CLUSTER_SPARE_VIEWS := build/dpu_spare
DPU_CLUSTER_SPARE_PARTITION := $(DPU_CLUSTER_SPARE_VIEWS)/dpu.lef $(foreach corner,slow typ fast,$(DPU_CLUSTER_SPARE_VIEWS)/dpu_$(corner).lib) \
    build/dpu_spare/6_final.gds

$(DPU_CLUSTER_SPARE_BUILD)/partition.sha256: FORCE
	@for file in $(DPU_CLUSTER_SPARE_PARTITION); do test -s $$file || { echo "partition view $$file is missing"; exit 1; }; done
	$(call content_stamp,corners="$(DPU_CLUSTER_SPARE_CORNERS)",$(DPU_CLUSTER_SPARE_PARTITION))

DPU_CLUSTER_SPARE_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS=$(DPU_CLUSTER_SPARE_VIEWS) OUT=$(DPU_CLUSTER_SPARE_BUILD) \
    NETLIST=$(DPU_CLUSTER_SPARE_SYNTH)/dpu_cluster.v SDC=$(DPU_CLUSTER_SPARE_SDC)
DPU_CLUSTER_SPARE_IMAGE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS=$(DPU_CLUSTER_SPARE_VIEWS) \
    openroad -exit -no_splash flow/dpu_cluster/image.tcl > /dev/null 2>&1

# Synthesis of the top's own logic, each partition a black box timed by its slow view
$(DPU_CLUSTER_SPARE_SYNTH)/inputs.sha256: $(ECO1)/sources.done $(DPU_CLUSTER_SPARE_BUILD)/partition.sha256 FORCE
	$(call content_stamp,"$$($(SYNTH) --version)" threads=$(THREADS),$(DPU_CLUSTER_SPARE_RTL) $(DPU_CLUSTER_SPARE_CONSTRAINTS) \
	    tools/synth.tcl flow/lib/kit.tcl $(DPU_CLUSTER_SPARE_BUILD)/partition.sha256)

$(DPU_CLUSTER_SPARE_SYNTH)/dpu_cluster.v: $(DPU_CLUSTER_SPARE_SYNTH)/inputs.sha256
	$(SYNTH_RUN) top=dpu_cluster out=$(DPU_CLUSTER_SPARE_SYNTH) sdc=$(DPU_CLUSTER_SPARE_SDC) files="$(DPU_CLUSTER_SPARE_RTL)" \
	    blackbox=dpu libs=$(DPU_CLUSTER_SPARE_VIEWS)/dpu_slow.lib lefs=$(DPU_CLUSTER_SPARE_VIEWS)/dpu.lef \
	    > $(DPU_CLUSTER_SPARE_SYNTH)/synth.log 2>&1; \
	    status=$$?; grep -E '$(SYNTH_LOG_LINES)' $(DPU_CLUSTER_SPARE_SYNTH)/synth.log; exit $$status

# Floorplan: partitions, rows and taps, pins, channel regions, power grid and bumps
$(DPU_CLUSTER_SPARE_BUILD)/floorplan.sha256: $(DPU_CLUSTER_SPARE_SYNTH)/dpu_cluster.v FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_SPARE_SYNTH)/inputs.sha256 $(DPU_CLUSTER_SPARE_BUILD)/partition.sha256 \
	    $(DPU_CLUSTER_SPARE_CONSTRAINTS) $(DPU_CLUSTER_SPARE_SETUP) $(DPU_CLUSTER_SPARE_FLOW_LIB) flow/dpu_900/footprint.tcl flow/dpu_cluster_compact/west_pins.txt flow/dpu_cluster_compact/floorplan.tcl flow/dpu_cluster_compact/grid.tcl)

$(DPU_CLUSTER_SPARE_BUILD)/floorplan.odb: $(DPU_CLUSTER_SPARE_BUILD)/floorplan.sha256
	$(DPU_CLUSTER_SPARE_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_SPARE_BUILD)/floorplan.log flow/dpu_cluster_compact/floorplan.tcl > /dev/null

# Placement of the top's cells, timing in func at the slow corner
$(DPU_CLUSTER_SPARE_BUILD)/place.sha256: $(DPU_CLUSTER_SPARE_BUILD)/floorplan.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_SPARE_BUILD)/floorplan.sha256 \
	    $(DPU_CLUSTER_SPARE_CONSTRAINTS) $(DPU_CLUSTER_SPARE_SETUP) $(DPU_CLUSTER_SPARE_FLOW_LIB) flow/spare/spare.tcl \
	    flow/dpu_cluster_spare/spare_sites.txt flow/dpu_cluster_spare/place.tcl)

$(DPU_CLUSTER_SPARE_BUILD)/place.odb: $(DPU_CLUSTER_SPARE_BUILD)/place.sha256
	$(DPU_CLUSTER_SPARE_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_SPARE_BUILD)/place.log flow/dpu_cluster_spare/place.tcl > /dev/null
	@cat $(DPU_CLUSTER_SPARE_BUILD)/reports/place_summary.rpt

# Pictures of the saved stages
$(DPU_CLUSTER_SPARE_BUILD)/%.png: $(DPU_CLUSTER_SPARE_BUILD)/%.odb flow/dpu_cluster/image.tcl
	DEF=$(DPU_CLUSTER_SPARE_BUILD)/$*.def IMAGE=$@ $(DPU_CLUSTER_SPARE_IMAGE)

# Global route and the central channel's fill
$(DPU_CLUSTER_SPARE_BUILD)/groute.sha256: $(DPU_CLUSTER_SPARE_BUILD)/place.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_SPARE_BUILD)/place.sha256 \
	    $(DPU_CLUSTER_SPARE_CONSTRAINTS) $(DPU_CLUSTER_SPARE_SETUP) flow/dpu_cluster_compact/channel.tcl flow/dpu_cluster_compact/groute.tcl)

$(DPU_CLUSTER_SPARE_BUILD)/groute.odb: $(DPU_CLUSTER_SPARE_BUILD)/groute.sha256
	$(DPU_CLUSTER_SPARE_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_SPARE_BUILD)/groute.log flow/dpu_cluster_compact/groute.tcl > /dev/null
	@cat $(DPU_CLUSTER_SPARE_BUILD)/reports/groute_channel.rpt

# Clock trees and repair in every mode
$(DPU_CLUSTER_SPARE_BUILD)/clock.sha256: $(DPU_CLUSTER_SPARE_BUILD)/place.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_SPARE_BUILD)/place.sha256 \
	    $(DPU_CLUSTER_SPARE_CONSTRAINTS) $(DPU_CLUSTER_SPARE_SETUP) $(DPU_CLUSTER_SPARE_FLOW_LIB) flow/dpu_cluster_compact/clock.tcl)

$(DPU_CLUSTER_SPARE_BUILD)/clock.odb: $(DPU_CLUSTER_SPARE_BUILD)/clock.sha256
	$(DPU_CLUSTER_SPARE_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_SPARE_BUILD)/clock.log flow/dpu_cluster_compact/clock.tcl > /dev/null
	@cat $(DPU_CLUSTER_SPARE_BUILD)/reports/clock.scenes.txt

# Timing ECO round on the clocked layout; ECO_EDITS may name a script of edits to apply first
$(DPU_CLUSTER_SPARE_BUILD)/eco.odb: $(DPU_CLUSTER_SPARE_BUILD)/clock.odb flow/dpu_cluster_compact/eco.tcl $(ECO_EDITS)
	ECO_FROM=$(DPU_CLUSTER_SPARE_BUILD)/clock.odb $(if $(ECO_EDITS),ECO_EDITS=$(ECO_EDITS)) $(DPU_CLUSTER_SPARE_ENV) \
	    $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_SPARE_BUILD)/eco.log flow/dpu_cluster_compact/eco.tcl > /dev/null
	@cat $(DPU_CLUSTER_SPARE_BUILD)/reports/eco_summary.rpt

# Global and detailed route to M7, fill and antennas. The router is the longest step, so it takes
# six threads.
DPU_CLUSTER_SPARE_ROUTE_THREADS := 6

$(DPU_CLUSTER_SPARE_BUILD)/route.sha256: $(DPU_CLUSTER_SPARE_BUILD)/clock.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(DPU_CLUSTER_SPARE_ROUTE_THREADS),$(DPU_CLUSTER_SPARE_BUILD)/clock.sha256 \
	    $(DPU_CLUSTER_SPARE_BUILD)/clock.odb $(DPU_CLUSTER_SPARE_CONSTRAINTS) $(DPU_CLUSTER_SPARE_SETUP) $(DPU_CLUSTER_SPARE_FLOW_LIB) flow/dpu_cluster_compact/route.tcl)

$(DPU_CLUSTER_SPARE_BUILD)/route.odb: $(DPU_CLUSTER_SPARE_BUILD)/route.sha256
	$(DPU_CLUSTER_SPARE_ENV) $(PNR) -exit -no_splash -threads $(DPU_CLUSTER_SPARE_ROUTE_THREADS) $(PNR_LOG) $(DPU_CLUSTER_SPARE_BUILD)/route.log \
	    flow/dpu_cluster_compact/route.tcl > /dev/null
	@cat $(DPU_CLUSTER_SPARE_BUILD)/reports/groute_repair.scenes.txt

# Final database, netlist and parasitics, and timing on them
$(DPU_CLUSTER_SPARE_BUILD)/final.sha256: $(DPU_CLUSTER_SPARE_BUILD)/route.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_SPARE_BUILD)/route.sha256 \
	    $(DPU_CLUSTER_SPARE_BUILD)/route.odb $(DPU_CLUSTER_SPARE_CONSTRAINTS) $(DPU_CLUSTER_SPARE_SETUP) $(DPU_CLUSTER_SPARE_FLOW_LIB) flow/dpu_cluster_compact/finish.tcl)

$(DPU_CLUSTER_SPARE_BUILD)/6_final.odb $(DPU_CLUSTER_SPARE_BUILD)/6_final.def $(DPU_CLUSTER_SPARE_BUILD)/6_final.v \
    $(DPU_CLUSTER_SPARE_BUILD)/6_final.spef &: $(DPU_CLUSTER_SPARE_BUILD)/final.sha256
	$(DPU_CLUSTER_SPARE_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_SPARE_BUILD)/finish.log flow/dpu_cluster_compact/finish.tcl > /dev/null
	@cat $(DPU_CLUSTER_SPARE_BUILD)/reports/6_final.scenes.txt $(DPU_CLUSTER_SPARE_BUILD)/reports/6_final.clock_slew.txt

# GDS: the DEF streamed with the kit's drawn cells and the partition's own GDS. The fake SRAMs
# inside the partition have no layout and stay empty.
DPU_CLUSTER_SPARE_KIT := $(FLOW_HOME)/platforms/asap7
DPU_CLUSTER_SPARE_LEFS := $(DPU_CLUSTER_SPARE_KIT)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(DPU_CLUSTER_SPARE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(DPU_CLUSTER_SPARE_VIEWS)/dpu.lef
DPU_CLUSTER_SPARE_CELL_GDS := $(foreach vt,L R SL,$(DPU_CLUSTER_SPARE_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) build/dpu_spare/6_final.gds

$(DPU_CLUSTER_SPARE_BUILD)/6_final.gds: $(DPU_CLUSTER_SPARE_BUILD)/6_final.def $(DPU_CLUSTER_SPARE_BUILD)/partition.sha256 flow/lib/stream.py \
    flow/lib/block_places.py
	klayout -zz -rd def_file=$(DPU_CLUSTER_SPARE_BUILD)/6_final.def -rd gds_file=$@ -rd top=dpu_cluster \
	    -rd tech=$(DPU_CLUSTER_SPARE_KIT)/KLayout/asap7.lyt -rd lefs="$(DPU_CLUSTER_SPARE_LEFS)" -rd cells="$(DPU_CLUSTER_SPARE_CELL_GDS)" \
	    -rd allow_empty='fake.*' -r flow/lib/stream.py > $(DPU_CLUSTER_SPARE_BUILD)/gds.log 2>&1 && \
	klayout -zz -rd def_file=$(DPU_CLUSTER_SPARE_BUILD)/6_final.def -rd gds_file=$@ -rd top=dpu_cluster -rd blocks=dpu \
	    -r flow/lib/block_places.py >> $(DPU_CLUSTER_SPARE_BUILD)/gds.log 2>&1; \
	    status=$$?; grep -E '^(stream|block_places):' $(DPU_CLUSTER_SPARE_BUILD)/gds.log; exit $$status

# Picture of the final layout, at 1 um a pixel to stay small
runs/dpu_cluster_spare-layout.png: $(DPU_CLUSTER_SPARE_BUILD)/6_final.def flow/dpu_cluster/image.tcl
	DEF=$(DPU_CLUSTER_SPARE_BUILD)/6_final.def IMAGE=$@ RESOLUTION=1.0 $(DPU_CLUSTER_SPARE_IMAGE)

# Gcells that the last global route left over the router's capacity, on the final layout's outline
runs/dpu_cluster_spare-congestion.png: $(DPU_CLUSTER_SPARE_BUILD)/6_final.def flow/lib/congestion_png.py
	python3 flow/lib/congestion_png.py $(DPU_CLUSTER_SPARE_BUILD)/6_final.def \
	    $(DPU_CLUSTER_SPARE_BUILD)/reports/route_congestion_repair.rpt $@ 0.5

# Power sources for sign-off: the floorplan's bumps, written into the configuration's [power] table.
# The file is rewritten on every call, from the floorplan that the final layout was built on.
signoff/dpu_cluster_spare.toml: $(DPU_CLUSTER_SPARE_BUILD)/floorplan.odb flow/lib/power_sources.py FORCE
	python3 flow/lib/power_sources.py $(DPU_CLUSTER_SPARE_BUILD)/power_sources.toml $@

# Sign-off, whole, when any input of the run changed
DPU_CLUSTER_SPARE_SIGNOFF_INPUTS = signoff/dpu_cluster_spare.toml signoff/dpu_cluster_spare.limits.toml designs/dpu_cluster_spare.json \
    $(wildcard signoff/pending runs/signoff.csv) $(DPU_CLUSTER_SPARE_RTL) $(sort $(wildcard tb/*.sv tb/models/*.v)) \
    $(DPU_CLUSTER_SPARE_CONSTRAINTS) $(DPU_CLUSTER_SPARE_SYNTH)/dpu_cluster.v $(DPU_CLUSTER_SPARE_BUILD)/6_final.def \
    $(DPU_CLUSTER_SPARE_BUILD)/6_final.gds $(DPU_CLUSTER_SPARE_PARTITION)

$(DPU_CLUSTER_SPARE_BUILD)/signoff.sha256: signoff/dpu_cluster_spare.toml $(DPU_CLUSTER_SPARE_BUILD)/6_final.def $(DPU_CLUSTER_SPARE_BUILD)/6_final.gds FORCE
	$(call content_stamp,"$$(signoff --version 2>&1 | head -1)",$(DPU_CLUSTER_SPARE_SIGNOFF_INPUTS))

$(DPU_CLUSTER_SPARE_BUILD)/signoff.txt: $(DPU_CLUSTER_SPARE_BUILD)/signoff.sha256
	signoff run signoff/dpu_cluster_spare.toml -j 4 > $@.log 2>&1; status=$$?; tail -1 $@.log; cp $@.log $@; exit $$status

# Early sign-off on the synthesized netlist, in a folder of its own
early-dpu_cluster_spare: $(DPU_CLUSTER_SPARE_SYNTH)/dpu_cluster.v
	signoff run signoff/dpu_cluster_spare.toml --early $(DPU_CLUSTER_SPARE_SYNTH)/dpu_cluster.v --out build/signoff/early-dpu_cluster_spare

.PHONY: early-dpu_cluster_spare synth-dpu_cluster_spare floorplan-dpu_cluster_spare place-dpu_cluster_spare groute-dpu_cluster_spare \
    clock-dpu_cluster_spare eco-dpu_cluster_spare route-dpu_cluster_spare final-dpu_cluster_spare signoff-dpu_cluster_spare
synth-dpu_cluster_spare: $(DPU_CLUSTER_SPARE_SYNTH)/dpu_cluster.v
floorplan-dpu_cluster_spare: $(DPU_CLUSTER_SPARE_BUILD)/floorplan.odb $(DPU_CLUSTER_SPARE_BUILD)/floorplan.png
place-dpu_cluster_spare: $(DPU_CLUSTER_SPARE_BUILD)/place.odb $(DPU_CLUSTER_SPARE_BUILD)/place.png
groute-dpu_cluster_spare: $(DPU_CLUSTER_SPARE_BUILD)/groute.odb
clock-dpu_cluster_spare: $(DPU_CLUSTER_SPARE_BUILD)/clock.odb
eco-dpu_cluster_spare: $(DPU_CLUSTER_SPARE_BUILD)/eco.odb
route-dpu_cluster_spare: $(DPU_CLUSTER_SPARE_BUILD)/route.odb
final-dpu_cluster_spare: $(DPU_CLUSTER_SPARE_BUILD)/6_final.gds runs/dpu_cluster_spare-layout.png runs/dpu_cluster_spare-congestion.png
signoff-dpu_cluster_spare: $(DPU_CLUSTER_SPARE_BUILD)/signoff.txt

# Spare sites from the compact outline's final top layout, as for the partition (flow/dpu_spare.mk)
SPARE_SITES_TOP_ARGS := --free-clock clk --radius 42 --near 0.9 --keepout 0 --step 1.08 0.54 \
    --adjust M2=0.25 M3=0.25 M4=0.25 M5=0.25 M6=0.10 M7=0.10

.PHONY: spare-sites-dpu_cluster
spare-sites-dpu_cluster: build/dpu_cluster_compact/6_final.odb flow/spare/dump.tcl flow/spare/sites.py
	@mkdir -p $(SPARE_SITES_BUILD)
	DB=build/dpu_cluster_compact/6_final.odb VIEWS=build/dpu_compact OUT=$(SPARE_SITES_BUILD)/dpu_cluster_compact \
	    $(PNR_RUN) $(PNR_LOG) $(SPARE_SITES_BUILD)/dpu_cluster_dump.log flow/spare/dump.tcl > /dev/null
	python3 flow/spare/sites.py --cells $(SPARE_SITES_BUILD)/dpu_cluster_compact.cells.tsv \
	    --guides $(SPARE_SITES_BUILD)/dpu_cluster_compact.guide $(SPARE_SITES_TOP_ARGS) --source "release 1.3's final top layout" \
	    --out $(SPARE_SITES_BUILD)/dpu_cluster_spare_sites.txt --png $(SPARE_SITES_BUILD)/dpu_cluster_sites.png
	diff flow/dpu_cluster_spare/spare_sites.txt $(SPARE_SITES_BUILD)/dpu_cluster_spare_sites.txt && echo "spare-sites-dpu_cluster: the committed sites stand"
