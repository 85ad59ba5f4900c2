# Cluster top dpu_cluster: synthesis of the top's own logic, floorplan, placement with the scan
# segments, clock trees, routing, the final database and GDS, and sign-off, among eight placed
# partitions. Each stage runs again only when the content of its inputs changes (content_stamp), and
# the stages chain through their stamps.

DPU_CLUSTER_BUILD := build/dpu_cluster
DPU_CLUSTER_SYNTH := $(DPU_CLUSTER_BUILD)/synth
DPU_CLUSTER_SDC := constraints/dpu_cluster/func.sdc
DPU_CLUSTER_CONSTRAINTS := $(sort $(wildcard constraints/dpu_cluster/*.sdc)) /opt/signoff/sdc.tcl
DPU_CLUSTER_RTL := rtl/dpu_pkg.sv rtl/clock_gate.sv rtl/sync_bit.sv rtl/reset_sync.sv \
    $(sort $(wildcard rtl/cluster_*.sv)) rtl/dpu_cluster.sv rtl/dpu.sv
DPU_CLUSTER_SETUP := flow/dpu_cluster/setup.tcl flow/lib/kit.tcl
DPU_CLUSTER_FLOW_LIB := flow/lib/flow.tcl flow/lib/clock.tcl flow/lib/scan.tcl flow/dpu_cluster/scan.tcl flow/dpu_cluster/modes.tcl \
    flow/dpu_cluster/channel.tcl
DPU_CLUSTER_CORNERS := slow fast typ

# The top takes at most four threads; the partition's runs need the rest.
$(DPU_CLUSTER_BUILD)/%: THREADS := 4

# Partition views: the signed-off partition's abstract, timing views and GDS. The stamp holds their
# content, so the top follows a new hand-off of the partition without rebuilding it.
DPU_CLUSTER_VIEWS := build/dpu
DPU_CLUSTER_PARTITION := $(DPU_CLUSTER_VIEWS)/dpu.lef $(foreach corner,slow typ fast,$(DPU_CLUSTER_VIEWS)/dpu_$(corner).lib) \
    build/dpu/6_final.gds

$(DPU_CLUSTER_BUILD)/partition.sha256: FORCE
	@for file in $(DPU_CLUSTER_PARTITION); do test -s $$file || { echo "partition view $$file is missing"; exit 1; }; done
	$(call content_stamp,corners="$(DPU_CLUSTER_CORNERS)",$(DPU_CLUSTER_PARTITION))

# Provisional abstract from the partition's most recently saved layout, for a start ahead of its
# hand-off (make views-dpu_cluster, then DPU_CLUSTER_VIEWS=$(DPU_CLUSTER_ABSTRACT))
DPU_CLUSTER_ABSTRACT := $(DPU_CLUSTER_BUILD)/views
DPU_LAYOUT ?= $(firstword $(shell ls -t build/dpu/[0-9]_*.def 2>/dev/null))
DPU_VIEW_SDC := constraints/dpu/func.sdc

DPU_CLUSTER_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS=$(DPU_CLUSTER_VIEWS) OUT=$(DPU_CLUSTER_BUILD) \
    NETLIST=$(DPU_CLUSTER_SYNTH)/dpu_cluster.v SDC=$(DPU_CLUSTER_SDC)
DPU_CLUSTER_IMAGE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS=$(DPU_CLUSTER_VIEWS) \
    openroad -exit -no_splash flow/dpu_cluster/image.tcl > /dev/null 2>&1

# Provisional views: LEF once, a timing view at each corner in a session of its own
$(DPU_CLUSTER_ABSTRACT)/inputs.sha256: FORCE
	@test -n "$(DPU_LAYOUT)" || { echo "no saved layout of the partition under build/dpu"; exit 1; }
	$(call content_stamp,"$$($(PNR) --version)" corners="$(DPU_CLUSTER_CORNERS)",$(DPU_LAYOUT) \
	    $(sort $(wildcard constraints/dpu/*.sdc)) flow/dpu_cluster/abstract.tcl flow/dpu_cluster/partition_pins.tcl flow/lib/kit.tcl)

$(DPU_CLUSTER_ABSTRACT)/dpu.lef: $(DPU_CLUSTER_ABSTRACT)/inputs.sha256
	for corner in $(DPU_CLUSTER_CORNERS); do \
	    VIEWS=$(DPU_CLUSTER_ABSTRACT) CORNER=$$corner DPU_LAYOUT=$(DPU_LAYOUT) DPU_SDC=$(DPU_VIEW_SDC) \
	        $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_ABSTRACT)/abstract_$$corner.log flow/dpu_cluster/abstract.tcl > /dev/null \
	        || exit 1; \
	done

# Synthesis of the top's own logic, each partition a black box timed by its slow view
$(DPU_CLUSTER_SYNTH)/inputs.sha256: $(DPU_CLUSTER_BUILD)/partition.sha256 FORCE
	$(call content_stamp,"$$($(SYNTH) --version)" threads=$(THREADS),$(DPU_CLUSTER_RTL) $(DPU_CLUSTER_CONSTRAINTS) \
	    tools/synth.tcl flow/lib/kit.tcl $(DPU_CLUSTER_BUILD)/partition.sha256)

$(DPU_CLUSTER_SYNTH)/dpu_cluster.v: $(DPU_CLUSTER_SYNTH)/inputs.sha256
	$(SYNTH_RUN) top=dpu_cluster out=$(DPU_CLUSTER_SYNTH) sdc=$(DPU_CLUSTER_SDC) files="$(DPU_CLUSTER_RTL)" \
	    blackbox=dpu libs=$(DPU_CLUSTER_VIEWS)/dpu_slow.lib lefs=$(DPU_CLUSTER_VIEWS)/dpu.lef \
	    > $(DPU_CLUSTER_SYNTH)/synth.log 2>&1; \
	    status=$$?; grep -E '$(SYNTH_LOG_LINES)' $(DPU_CLUSTER_SYNTH)/synth.log; exit $$status

# Floorplan: partitions, rows and taps, pins, channel regions, power grid and bumps
$(DPU_CLUSTER_BUILD)/floorplan.sha256: $(DPU_CLUSTER_SYNTH)/dpu_cluster.v FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_SYNTH)/inputs.sha256 $(DPU_CLUSTER_BUILD)/partition.sha256 \
	    $(DPU_CLUSTER_CONSTRAINTS) $(DPU_CLUSTER_SETUP) $(DPU_CLUSTER_FLOW_LIB) flow/dpu_cluster/floorplan.tcl flow/dpu_cluster/grid.tcl)

$(DPU_CLUSTER_BUILD)/floorplan.odb: $(DPU_CLUSTER_BUILD)/floorplan.sha256
	$(DPU_CLUSTER_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_BUILD)/floorplan.log flow/dpu_cluster/floorplan.tcl > /dev/null

# Placement of the top's cells, timing in func at the slow corner
$(DPU_CLUSTER_BUILD)/place.sha256: $(DPU_CLUSTER_BUILD)/floorplan.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_BUILD)/floorplan.sha256 \
	    $(DPU_CLUSTER_CONSTRAINTS) $(DPU_CLUSTER_SETUP) $(DPU_CLUSTER_FLOW_LIB) flow/dpu_cluster/place.tcl)

$(DPU_CLUSTER_BUILD)/place.odb: $(DPU_CLUSTER_BUILD)/place.sha256
	$(DPU_CLUSTER_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_BUILD)/place.log flow/dpu_cluster/place.tcl > /dev/null
	@cat $(DPU_CLUSTER_BUILD)/reports/place_summary.rpt

# Pictures of the saved stages
$(DPU_CLUSTER_BUILD)/%.png: $(DPU_CLUSTER_BUILD)/%.odb flow/dpu_cluster/image.tcl
	DEF=$(DPU_CLUSTER_BUILD)/$*.def IMAGE=$@ $(DPU_CLUSTER_IMAGE)

# Global route and the central channel's fill
$(DPU_CLUSTER_BUILD)/groute.sha256: $(DPU_CLUSTER_BUILD)/place.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_BUILD)/place.sha256 \
	    $(DPU_CLUSTER_CONSTRAINTS) $(DPU_CLUSTER_SETUP) flow/dpu_cluster/channel.tcl flow/dpu_cluster/groute.tcl)

$(DPU_CLUSTER_BUILD)/groute.odb: $(DPU_CLUSTER_BUILD)/groute.sha256
	$(DPU_CLUSTER_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_BUILD)/groute.log flow/dpu_cluster/groute.tcl > /dev/null
	@cat $(DPU_CLUSTER_BUILD)/reports/groute_channel.rpt

# Clock trees and repair in every mode
$(DPU_CLUSTER_BUILD)/clock.sha256: $(DPU_CLUSTER_BUILD)/place.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_BUILD)/place.sha256 \
	    $(DPU_CLUSTER_CONSTRAINTS) $(DPU_CLUSTER_SETUP) $(DPU_CLUSTER_FLOW_LIB) flow/dpu_cluster/clock.tcl)

$(DPU_CLUSTER_BUILD)/clock.odb: $(DPU_CLUSTER_BUILD)/clock.sha256
	$(DPU_CLUSTER_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_BUILD)/clock.log flow/dpu_cluster/clock.tcl > /dev/null
	@cat $(DPU_CLUSTER_BUILD)/reports/clock.scenes.txt

# Timing ECO round on the clocked layout; ECO_EDITS may name a script of edits to apply first
$(DPU_CLUSTER_BUILD)/eco.odb: $(DPU_CLUSTER_BUILD)/clock.odb flow/dpu_cluster/eco.tcl $(ECO_EDITS)
	ECO_FROM=$(DPU_CLUSTER_BUILD)/clock.odb $(if $(ECO_EDITS),ECO_EDITS=$(ECO_EDITS)) $(DPU_CLUSTER_ENV) \
	    $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_BUILD)/eco.log flow/dpu_cluster/eco.tcl > /dev/null
	@cat $(DPU_CLUSTER_BUILD)/reports/eco_summary.rpt

# Global and detailed route to M7, fill and antennas. The router is the longest step, so it takes
# six threads.
DPU_CLUSTER_ROUTE_THREADS := 6

$(DPU_CLUSTER_BUILD)/route.sha256: $(DPU_CLUSTER_BUILD)/clock.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(DPU_CLUSTER_ROUTE_THREADS),$(DPU_CLUSTER_BUILD)/clock.sha256 \
	    $(DPU_CLUSTER_BUILD)/clock.odb $(DPU_CLUSTER_CONSTRAINTS) $(DPU_CLUSTER_SETUP) $(DPU_CLUSTER_FLOW_LIB) flow/dpu_cluster/route.tcl)

$(DPU_CLUSTER_BUILD)/route.odb: $(DPU_CLUSTER_BUILD)/route.sha256
	$(DPU_CLUSTER_ENV) $(PNR) -exit -no_splash -threads $(DPU_CLUSTER_ROUTE_THREADS) $(PNR_LOG) $(DPU_CLUSTER_BUILD)/route.log \
	    flow/dpu_cluster/route.tcl > /dev/null
	@cat $(DPU_CLUSTER_BUILD)/reports/groute_repair.scenes.txt

# Final database, netlist and parasitics, and timing on them
$(DPU_CLUSTER_BUILD)/final.sha256: $(DPU_CLUSTER_BUILD)/route.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_BUILD)/route.sha256 \
	    $(DPU_CLUSTER_BUILD)/route.odb $(DPU_CLUSTER_CONSTRAINTS) $(DPU_CLUSTER_SETUP) $(DPU_CLUSTER_FLOW_LIB) flow/dpu_cluster/finish.tcl)

$(DPU_CLUSTER_BUILD)/6_final.odb $(DPU_CLUSTER_BUILD)/6_final.def $(DPU_CLUSTER_BUILD)/6_final.v \
    $(DPU_CLUSTER_BUILD)/6_final.spef &: $(DPU_CLUSTER_BUILD)/final.sha256
	$(DPU_CLUSTER_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_BUILD)/finish.log flow/dpu_cluster/finish.tcl > /dev/null
	@cat $(DPU_CLUSTER_BUILD)/reports/6_final.scenes.txt $(DPU_CLUSTER_BUILD)/reports/6_final.clock_slew.txt

# GDS: the DEF streamed with the kit's drawn cells and the partition's own GDS. The fake SRAMs
# inside the partition have no layout and stay empty.
DPU_CLUSTER_KIT := $(FLOW_HOME)/platforms/asap7
DPU_CLUSTER_LEFS := $(DPU_CLUSTER_KIT)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(DPU_CLUSTER_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(DPU_CLUSTER_VIEWS)/dpu.lef
DPU_CLUSTER_CELL_GDS := $(foreach vt,L R SL,$(DPU_CLUSTER_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) build/dpu/6_final.gds

$(DPU_CLUSTER_BUILD)/6_final.gds: $(DPU_CLUSTER_BUILD)/6_final.def $(DPU_CLUSTER_BUILD)/partition.sha256 flow/lib/stream.py \
    flow/lib/block_places.py
	klayout -zz -rd def_file=$(DPU_CLUSTER_BUILD)/6_final.def -rd gds_file=$@ -rd top=dpu_cluster \
	    -rd tech=$(DPU_CLUSTER_KIT)/KLayout/asap7.lyt -rd lefs="$(DPU_CLUSTER_LEFS)" -rd cells="$(DPU_CLUSTER_CELL_GDS)" \
	    -rd allow_empty='fake.*' -r flow/lib/stream.py > $(DPU_CLUSTER_BUILD)/gds.log 2>&1 && \
	klayout -zz -rd def_file=$(DPU_CLUSTER_BUILD)/6_final.def -rd gds_file=$@ -rd top=dpu_cluster -rd blocks=dpu \
	    -r flow/lib/block_places.py >> $(DPU_CLUSTER_BUILD)/gds.log 2>&1; \
	    status=$$?; grep -E '^(stream|block_places):' $(DPU_CLUSTER_BUILD)/gds.log; exit $$status

# Picture of the final layout, at 1 um a pixel to stay small
runs/dpu_cluster-layout.png: $(DPU_CLUSTER_BUILD)/6_final.def flow/dpu_cluster/image.tcl
	DEF=$(DPU_CLUSTER_BUILD)/6_final.def IMAGE=$@ RESOLUTION=1.0 $(DPU_CLUSTER_IMAGE)

# Gcells that the last global route left over the router's capacity, on the final layout's outline
runs/dpu_cluster-congestion.png: $(DPU_CLUSTER_BUILD)/6_final.def flow/lib/congestion_png.py
	python3 flow/lib/congestion_png.py $(DPU_CLUSTER_BUILD)/6_final.def \
	    $(DPU_CLUSTER_BUILD)/reports/route_congestion_repair.rpt $@ 0.5

# Power sources for sign-off: the floorplan's bumps, written into the configuration's [power] table.
# The file is rewritten on every call, from the floorplan that the final layout was built on.
signoff/dpu_cluster.toml: $(DPU_CLUSTER_BUILD)/floorplan.odb flow/lib/power_sources.py FORCE
	python3 flow/lib/power_sources.py $(DPU_CLUSTER_BUILD)/power_sources.toml $@

# Sign-off, whole, when any input of the run changed
DPU_CLUSTER_SIGNOFF_INPUTS = signoff/dpu_cluster.toml signoff/dpu_cluster.limits.toml designs/dpu_cluster.json \
    $(wildcard signoff/pending runs/signoff.csv) $(DPU_CLUSTER_RTL) $(sort $(wildcard tb/*.sv tb/models/*.v)) \
    $(DPU_CLUSTER_CONSTRAINTS) $(DPU_CLUSTER_SYNTH)/dpu_cluster.v $(DPU_CLUSTER_BUILD)/6_final.def \
    $(DPU_CLUSTER_BUILD)/6_final.gds $(DPU_CLUSTER_PARTITION)

$(DPU_CLUSTER_BUILD)/signoff.sha256: signoff/dpu_cluster.toml $(DPU_CLUSTER_BUILD)/6_final.def $(DPU_CLUSTER_BUILD)/6_final.gds FORCE
	$(call content_stamp,"$$(signoff --version 2>&1 | head -1)",$(DPU_CLUSTER_SIGNOFF_INPUTS))

$(DPU_CLUSTER_BUILD)/signoff.txt: $(DPU_CLUSTER_BUILD)/signoff.sha256
	signoff run signoff/dpu_cluster.toml -j 4 > $@.log 2>&1; status=$$?; tail -1 $@.log; cp $@.log $@; exit $$status

.PHONY: views-dpu_cluster synth-dpu_cluster floorplan-dpu_cluster place-dpu_cluster groute-dpu_cluster \
    clock-dpu_cluster eco-dpu_cluster route-dpu_cluster final-dpu_cluster signoff-dpu_cluster
views-dpu_cluster: $(DPU_CLUSTER_ABSTRACT)/dpu.lef
synth-dpu_cluster: $(DPU_CLUSTER_SYNTH)/dpu_cluster.v
floorplan-dpu_cluster: $(DPU_CLUSTER_BUILD)/floorplan.odb $(DPU_CLUSTER_BUILD)/floorplan.png
place-dpu_cluster: $(DPU_CLUSTER_BUILD)/place.odb $(DPU_CLUSTER_BUILD)/place.png
groute-dpu_cluster: $(DPU_CLUSTER_BUILD)/groute.odb
clock-dpu_cluster: $(DPU_CLUSTER_BUILD)/clock.odb
eco-dpu_cluster: $(DPU_CLUSTER_BUILD)/eco.odb
route-dpu_cluster: $(DPU_CLUSTER_BUILD)/route.odb
final-dpu_cluster: $(DPU_CLUSTER_BUILD)/6_final.gds runs/dpu_cluster-layout.png runs/dpu_cluster-congestion.png
signoff-dpu_cluster: $(DPU_CLUSTER_BUILD)/signoff.txt
