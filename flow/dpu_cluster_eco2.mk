# Cluster top dpu_cluster after ECO 2 (release 1.5): release 1.4's top laid out again from synthesis on
# the patched copies, among eight copies of the ECO 2 partition, with 1.4's spare groups and sites. Every
# stage is 1.4's own script, with this build and the ECO 2 partition's views in its environment. The
# clock and route stages read flow/dpu_cluster_eco2/setup.tcl, which frees the kit's hold delay cells.

DPU_CLUSTER_ECO2_BUILD := build/dpu_cluster_eco2
DPU_CLUSTER_ECO2_SYNTH := $(DPU_CLUSTER_ECO2_BUILD)/synth
DPU_CLUSTER_ECO2_SDC := constraints/dpu_cluster_compact/func.sdc
DPU_CLUSTER_ECO2_CONSTRAINTS := $(sort $(wildcard constraints/dpu_cluster_compact/*.sdc)) /opt/signoff/sdc.tcl
DPU_CLUSTER_ECO2_RTL := $(ECO2_CLUSTER_RTL)
DPU_CLUSTER_ECO2_SETUP := flow/dpu_cluster_compact/setup.tcl flow/lib/kit.tcl
DPU_CLUSTER_ECO2_FLOW_LIB := flow/lib/flow.tcl flow/lib/clock.tcl flow/lib/scan.tcl flow/dpu_cluster_compact/scan.tcl flow/dpu_cluster_compact/modes.tcl \
    flow/dpu_cluster_compact/channel.tcl
DPU_CLUSTER_ECO2_CORNERS := slow fast typ

# The top takes at most four threads; the partition's runs need the rest.
$(DPU_CLUSTER_ECO2_BUILD)/%: THREADS := 4

# Partition views: the ECO 2 partition's abstract, timing views and GDS. They are built by their
# own targets, never from here: this file's stages run at four threads, and a prerequisite built from
# here would take that count into its own stamp.
DPU_CLUSTER_ECO2_VIEWS := build/dpu_eco2
DPU_CLUSTER_ECO2_PARTITION := $(DPU_CLUSTER_ECO2_VIEWS)/dpu.lef $(foreach corner,slow typ fast,$(DPU_CLUSTER_ECO2_VIEWS)/dpu_$(corner).lib) \
    build/dpu_eco2/6_final.gds

$(DPU_CLUSTER_ECO2_BUILD)/partition.sha256: FORCE
	@for file in $(DPU_CLUSTER_ECO2_PARTITION); do test -s $$file || { echo "partition view $$file is missing"; exit 1; }; done
	$(call content_stamp,corners="$(DPU_CLUSTER_ECO2_CORNERS)",$(DPU_CLUSTER_ECO2_PARTITION))

DPU_CLUSTER_ECO2_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS=$(DPU_CLUSTER_ECO2_VIEWS) OUT=$(DPU_CLUSTER_ECO2_BUILD) \
    NETLIST=$(DPU_CLUSTER_ECO2_SYNTH)/dpu_cluster.v SDC=$(DPU_CLUSTER_ECO2_SDC)
DPU_CLUSTER_ECO2_IMAGE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS=$(DPU_CLUSTER_ECO2_VIEWS) \
    openroad -exit -no_splash flow/dpu_cluster/image.tcl > /dev/null 2>&1

# Synthesis of the top's own logic, each partition a black box timed by its slow view
$(DPU_CLUSTER_ECO2_SYNTH)/inputs.sha256: $(ECO2)/sources.done $(DPU_CLUSTER_ECO2_BUILD)/partition.sha256 FORCE
	$(call content_stamp,"$$($(SYNTH) --version)" threads=$(THREADS),$(DPU_CLUSTER_ECO2_RTL) $(DPU_CLUSTER_ECO2_CONSTRAINTS) \
	    tools/synth.tcl flow/lib/kit.tcl $(DPU_CLUSTER_ECO2_BUILD)/partition.sha256)

$(DPU_CLUSTER_ECO2_SYNTH)/dpu_cluster.v: $(DPU_CLUSTER_ECO2_SYNTH)/inputs.sha256
	$(SYNTH_RUN) top=dpu_cluster out=$(DPU_CLUSTER_ECO2_SYNTH) sdc=$(DPU_CLUSTER_ECO2_SDC) files="$(DPU_CLUSTER_ECO2_RTL)" \
	    blackbox=dpu libs=$(DPU_CLUSTER_ECO2_VIEWS)/dpu_slow.lib lefs=$(DPU_CLUSTER_ECO2_VIEWS)/dpu.lef \
	    > $(DPU_CLUSTER_ECO2_SYNTH)/synth.log 2>&1; \
	    status=$$?; grep -E '$(SYNTH_LOG_LINES)' $(DPU_CLUSTER_ECO2_SYNTH)/synth.log; exit $$status

# Floorplan: partitions, rows and taps, pins, channel regions, power grid and bumps
$(DPU_CLUSTER_ECO2_BUILD)/floorplan.sha256: $(DPU_CLUSTER_ECO2_SYNTH)/dpu_cluster.v FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_ECO2_SYNTH)/inputs.sha256 $(DPU_CLUSTER_ECO2_BUILD)/partition.sha256 \
	    $(DPU_CLUSTER_ECO2_CONSTRAINTS) $(DPU_CLUSTER_ECO2_SETUP) $(DPU_CLUSTER_ECO2_FLOW_LIB) flow/dpu_900/footprint.tcl flow/dpu_cluster_compact/west_pins.txt flow/dpu_cluster_compact/floorplan.tcl flow/dpu_cluster_compact/grid.tcl)

$(DPU_CLUSTER_ECO2_BUILD)/floorplan.odb: $(DPU_CLUSTER_ECO2_BUILD)/floorplan.sha256
	$(DPU_CLUSTER_ECO2_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_ECO2_BUILD)/floorplan.log flow/dpu_cluster_compact/floorplan.tcl > /dev/null

# Placement of the top's cells, timing in func at the slow corner
$(DPU_CLUSTER_ECO2_BUILD)/place.sha256: $(DPU_CLUSTER_ECO2_BUILD)/floorplan.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_ECO2_BUILD)/floorplan.sha256 \
	    $(DPU_CLUSTER_ECO2_CONSTRAINTS) $(DPU_CLUSTER_ECO2_SETUP) $(DPU_CLUSTER_ECO2_FLOW_LIB) flow/spare/spare.tcl \
	    flow/dpu_cluster_spare/spare_sites.txt flow/dpu_cluster_spare/place.tcl)

$(DPU_CLUSTER_ECO2_BUILD)/place.odb: $(DPU_CLUSTER_ECO2_BUILD)/place.sha256
	$(DPU_CLUSTER_ECO2_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_ECO2_BUILD)/place.log flow/dpu_cluster_spare/place.tcl > /dev/null
	@cat $(DPU_CLUSTER_ECO2_BUILD)/reports/place_summary.rpt

# Pictures of the saved stages
$(DPU_CLUSTER_ECO2_BUILD)/%.png: $(DPU_CLUSTER_ECO2_BUILD)/%.odb flow/dpu_cluster/image.tcl
	DEF=$(DPU_CLUSTER_ECO2_BUILD)/$*.def IMAGE=$@ $(DPU_CLUSTER_ECO2_IMAGE)

# Global route and the central channel's fill
$(DPU_CLUSTER_ECO2_BUILD)/groute.sha256: $(DPU_CLUSTER_ECO2_BUILD)/place.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_ECO2_BUILD)/place.sha256 \
	    $(DPU_CLUSTER_ECO2_CONSTRAINTS) $(DPU_CLUSTER_ECO2_SETUP) flow/dpu_cluster_compact/channel.tcl flow/dpu_cluster_compact/groute.tcl)

$(DPU_CLUSTER_ECO2_BUILD)/groute.odb: $(DPU_CLUSTER_ECO2_BUILD)/groute.sha256
	$(DPU_CLUSTER_ECO2_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_ECO2_BUILD)/groute.log flow/dpu_cluster_compact/groute.tcl > /dev/null
	@cat $(DPU_CLUSTER_ECO2_BUILD)/reports/groute_channel.rpt

# Clock trees and repair in every mode. This stage and the route stage, which repair hold, run
# through flow/dpu_cluster_eco2/stage.tcl with the kit's delay cells free.
DPU_CLUSTER_ECO2_STAGE_FILES := flow/dpu_cluster_eco2/stage.tcl flow/dpu_cluster_eco2/setup.tcl

$(DPU_CLUSTER_ECO2_BUILD)/clock.sha256: $(DPU_CLUSTER_ECO2_BUILD)/place.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_ECO2_BUILD)/place.sha256 \
	    $(DPU_CLUSTER_ECO2_CONSTRAINTS) $(DPU_CLUSTER_ECO2_SETUP) $(DPU_CLUSTER_ECO2_FLOW_LIB) flow/dpu_cluster_compact/clock.tcl \
	    $(DPU_CLUSTER_ECO2_STAGE_FILES))

$(DPU_CLUSTER_ECO2_BUILD)/clock.odb: $(DPU_CLUSTER_ECO2_BUILD)/clock.sha256
	STAGE=clock $(DPU_CLUSTER_ECO2_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_ECO2_BUILD)/clock.log flow/dpu_cluster_eco2/stage.tcl > /dev/null
	@cat $(DPU_CLUSTER_ECO2_BUILD)/reports/clock.scenes.txt

# Timing ECO round on the clocked layout; ECO_EDITS may name a script of edits to apply first
$(DPU_CLUSTER_ECO2_BUILD)/eco.odb: $(DPU_CLUSTER_ECO2_BUILD)/clock.odb flow/dpu_cluster_compact/eco.tcl $(ECO_EDITS)
	ECO_FROM=$(DPU_CLUSTER_ECO2_BUILD)/clock.odb $(if $(ECO_EDITS),ECO_EDITS=$(ECO_EDITS)) $(DPU_CLUSTER_ECO2_ENV) \
	    $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_ECO2_BUILD)/eco.log flow/dpu_cluster_compact/eco.tcl > /dev/null
	@cat $(DPU_CLUSTER_ECO2_BUILD)/reports/eco_summary.rpt

# Global and detailed route to M7, fill and antennas. The router is the longest step, so it takes
# six threads.
DPU_CLUSTER_ECO2_ROUTE_THREADS := 6

$(DPU_CLUSTER_ECO2_BUILD)/route.sha256: $(DPU_CLUSTER_ECO2_BUILD)/clock.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(DPU_CLUSTER_ECO2_ROUTE_THREADS),$(DPU_CLUSTER_ECO2_BUILD)/clock.sha256 \
	    $(DPU_CLUSTER_ECO2_BUILD)/clock.odb $(DPU_CLUSTER_ECO2_CONSTRAINTS) $(DPU_CLUSTER_ECO2_SETUP) $(DPU_CLUSTER_ECO2_FLOW_LIB) flow/dpu_cluster_compact/route.tcl \
	    $(DPU_CLUSTER_ECO2_STAGE_FILES))

$(DPU_CLUSTER_ECO2_BUILD)/route.odb: $(DPU_CLUSTER_ECO2_BUILD)/route.sha256
	STAGE=route $(DPU_CLUSTER_ECO2_ENV) $(PNR) -exit -no_splash -threads $(DPU_CLUSTER_ECO2_ROUTE_THREADS) $(PNR_LOG) $(DPU_CLUSTER_ECO2_BUILD)/route.log \
	    flow/dpu_cluster_eco2/stage.tcl > /dev/null
	@cat $(DPU_CLUSTER_ECO2_BUILD)/reports/groute_repair.scenes.txt

# Final database, netlist and parasitics, and timing on them
$(DPU_CLUSTER_ECO2_BUILD)/final.sha256: $(DPU_CLUSTER_ECO2_BUILD)/route.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_ECO2_BUILD)/route.sha256 \
	    $(DPU_CLUSTER_ECO2_BUILD)/route.odb $(DPU_CLUSTER_ECO2_CONSTRAINTS) $(DPU_CLUSTER_ECO2_SETUP) $(DPU_CLUSTER_ECO2_FLOW_LIB) flow/dpu_cluster_compact/finish.tcl)

$(DPU_CLUSTER_ECO2_BUILD)/6_final.odb $(DPU_CLUSTER_ECO2_BUILD)/6_final.def $(DPU_CLUSTER_ECO2_BUILD)/6_final.v \
    $(DPU_CLUSTER_ECO2_BUILD)/6_final.spef &: $(DPU_CLUSTER_ECO2_BUILD)/final.sha256
	$(DPU_CLUSTER_ECO2_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_ECO2_BUILD)/finish.log flow/dpu_cluster_compact/finish.tcl > /dev/null
	@cat $(DPU_CLUSTER_ECO2_BUILD)/reports/6_final.scenes.txt $(DPU_CLUSTER_ECO2_BUILD)/reports/6_final.clock_slew.txt

# GDS: the DEF streamed with the kit's drawn cells and the partition's own GDS. The fake SRAMs
# inside the partition have no layout and stay empty.
DPU_CLUSTER_ECO2_KIT := $(FLOW_HOME)/platforms/asap7
DPU_CLUSTER_ECO2_LEFS := $(DPU_CLUSTER_ECO2_KIT)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(DPU_CLUSTER_ECO2_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(DPU_CLUSTER_ECO2_VIEWS)/dpu.lef
DPU_CLUSTER_ECO2_CELL_GDS := $(foreach vt,L R SL,$(DPU_CLUSTER_ECO2_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) build/dpu_eco2/6_final.gds

$(DPU_CLUSTER_ECO2_BUILD)/6_final.gds: $(DPU_CLUSTER_ECO2_BUILD)/6_final.def $(DPU_CLUSTER_ECO2_BUILD)/partition.sha256 flow/lib/stream.py \
    flow/lib/block_places.py
	klayout -zz -rd def_file=$(DPU_CLUSTER_ECO2_BUILD)/6_final.def -rd gds_file=$@ -rd top=dpu_cluster \
	    -rd tech=$(DPU_CLUSTER_ECO2_KIT)/KLayout/asap7.lyt -rd lefs="$(DPU_CLUSTER_ECO2_LEFS)" -rd cells="$(DPU_CLUSTER_ECO2_CELL_GDS)" \
	    -rd allow_empty='fake.*' -r flow/lib/stream.py > $(DPU_CLUSTER_ECO2_BUILD)/gds.log 2>&1 && \
	klayout -zz -rd def_file=$(DPU_CLUSTER_ECO2_BUILD)/6_final.def -rd gds_file=$@ -rd top=dpu_cluster -rd blocks=dpu \
	    -r flow/lib/block_places.py >> $(DPU_CLUSTER_ECO2_BUILD)/gds.log 2>&1; \
	    status=$$?; grep -E '^(stream|block_places):' $(DPU_CLUSTER_ECO2_BUILD)/gds.log; exit $$status

# Picture of the final layout, at 1 um a pixel to stay small
runs/dpu_cluster_eco2-layout.png: $(DPU_CLUSTER_ECO2_BUILD)/6_final.def flow/dpu_cluster/image.tcl
	DEF=$(DPU_CLUSTER_ECO2_BUILD)/6_final.def IMAGE=$@ RESOLUTION=1.0 $(DPU_CLUSTER_ECO2_IMAGE)

# Gcells that the last global route left over the router's capacity, on the final layout's outline
runs/dpu_cluster_eco2-congestion.png: $(DPU_CLUSTER_ECO2_BUILD)/6_final.def flow/lib/congestion_png.py
	python3 flow/lib/congestion_png.py $(DPU_CLUSTER_ECO2_BUILD)/6_final.def \
	    $(DPU_CLUSTER_ECO2_BUILD)/reports/route_congestion_repair.rpt $@ 0.5

# Power sources for sign-off: the configuration's [power] table is release 1.4's, written by
# eco/eco2_config.py, because this top's floorplan is 1.4's. eco2-power-sources compares the bumps.
.PHONY: eco2-power-sources
eco2-power-sources: $(DPU_CLUSTER_ECO2_BUILD)/floorplan.odb
	cmp $(DPU_CLUSTER_ECO2_BUILD)/power_sources.toml build/dpu_cluster_spare/power_sources.toml && \
	    echo "eco2-power-sources: the bumps are release 1.4's"

# Sign-off, whole, when any input of the run changed
DPU_CLUSTER_ECO2_SIGNOFF_INPUTS = signoff/dpu_cluster_eco2.toml signoff/dpu_cluster_spare.limits.toml designs/dpu_cluster_eco2.json \
    $(wildcard signoff/pending runs/signoff.csv) $(DPU_CLUSTER_ECO2_RTL) $(sort $(wildcard tb/*.sv tb/models/*.v)) \
    $(DPU_CLUSTER_ECO2_CONSTRAINTS) $(DPU_CLUSTER_ECO2_SYNTH)/dpu_cluster.v $(DPU_CLUSTER_ECO2_BUILD)/6_final.def \
    $(DPU_CLUSTER_ECO2_BUILD)/6_final.gds $(DPU_CLUSTER_ECO2_PARTITION)

$(DPU_CLUSTER_ECO2_BUILD)/signoff.sha256: signoff/dpu_cluster_eco2.toml $(DPU_CLUSTER_ECO2_BUILD)/6_final.def $(DPU_CLUSTER_ECO2_BUILD)/6_final.gds FORCE
	$(call content_stamp,"$$(signoff --version 2>&1 | head -1)",$(DPU_CLUSTER_ECO2_SIGNOFF_INPUTS))

$(DPU_CLUSTER_ECO2_BUILD)/signoff.txt: $(DPU_CLUSTER_ECO2_BUILD)/signoff.sha256
	signoff run signoff/dpu_cluster_eco2.toml -j 4 > $@.log 2>&1; status=$$?; tail -1 $@.log; cp $@.log $@; exit $$status

# Early sign-off on the synthesized netlist, in a folder of its own
early-dpu_cluster_eco2: $(DPU_CLUSTER_ECO2_SYNTH)/dpu_cluster.v
	signoff run signoff/dpu_cluster_eco2.toml --early $(DPU_CLUSTER_ECO2_SYNTH)/dpu_cluster.v --out build/signoff/early-dpu_cluster_eco2

.PHONY: early-dpu_cluster_eco2 synth-dpu_cluster_eco2 floorplan-dpu_cluster_eco2 place-dpu_cluster_eco2 groute-dpu_cluster_eco2 \
    clock-dpu_cluster_eco2 eco-dpu_cluster_eco2 route-dpu_cluster_eco2 final-dpu_cluster_eco2 signoff-dpu_cluster_eco2
synth-dpu_cluster_eco2: $(DPU_CLUSTER_ECO2_SYNTH)/dpu_cluster.v
floorplan-dpu_cluster_eco2: $(DPU_CLUSTER_ECO2_BUILD)/floorplan.odb $(DPU_CLUSTER_ECO2_BUILD)/floorplan.png
place-dpu_cluster_eco2: $(DPU_CLUSTER_ECO2_BUILD)/place.odb $(DPU_CLUSTER_ECO2_BUILD)/place.png
groute-dpu_cluster_eco2: $(DPU_CLUSTER_ECO2_BUILD)/groute.odb
clock-dpu_cluster_eco2: $(DPU_CLUSTER_ECO2_BUILD)/clock.odb
eco-dpu_cluster_eco2: $(DPU_CLUSTER_ECO2_BUILD)/eco.odb
route-dpu_cluster_eco2: $(DPU_CLUSTER_ECO2_BUILD)/route.odb
final-dpu_cluster_eco2: $(DPU_CLUSTER_ECO2_BUILD)/6_final.gds runs/dpu_cluster_eco2-layout.png runs/dpu_cluster_eco2-congestion.png
signoff-dpu_cluster_eco2: $(DPU_CLUSTER_ECO2_BUILD)/signoff.txt
