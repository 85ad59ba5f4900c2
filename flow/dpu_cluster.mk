# Cluster top dpu_cluster: partition views, synthesis of the top's own logic, floorplan, placement,
# global route and clock trees among eight placed partitions. Each stage runs again only when the
# content of its inputs changes (content_stamp), and the stages chain through their stamps.

DPU_CLUSTER_BUILD := build/dpu_cluster
DPU_CLUSTER_VIEWS := $(DPU_CLUSTER_BUILD)/views
DPU_CLUSTER_SYNTH := $(DPU_CLUSTER_BUILD)/synth
DPU_CLUSTER_SDC := constraints/dpu_cluster/func.sdc
DPU_CLUSTER_CONSTRAINTS := $(sort $(wildcard constraints/dpu_cluster/*.sdc)) /opt/signoff/sdc.tcl
DPU_CLUSTER_RTL := rtl/dpu_pkg.sv rtl/clock_gate.sv rtl/sync_bit.sv rtl/reset_sync.sv \
    $(sort $(wildcard rtl/cluster_*.sv)) rtl/dpu_cluster.sv rtl/dpu.sv
DPU_CLUSTER_SETUP := flow/dpu_cluster/setup.tcl flow/lib/kit.tcl
DPU_CLUSTER_CORNERS := slow fast typ

# The top takes at most four threads; the partition's runs need the rest.
$(DPU_CLUSTER_BUILD)/%: THREADS := 4

# The partition's most recently saved layout and its functional constraints, for the provisional views
DPU_LAYOUT ?= $(firstword $(shell ls -t build/dpu/[0-9]_*.def 2>/dev/null))
DPU_VIEW_SDC := constraints/dpu/func.sdc

DPU_CLUSTER_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS=$(DPU_CLUSTER_VIEWS) OUT=$(DPU_CLUSTER_BUILD) \
    NETLIST=$(DPU_CLUSTER_SYNTH)/dpu_cluster.v SDC=$(DPU_CLUSTER_SDC)
DPU_CLUSTER_IMAGE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS=$(DPU_CLUSTER_VIEWS) \
    openroad -exit -no_splash flow/dpu_cluster/image.tcl > /dev/null 2>&1

# Partition views: LEF once, a timing view at each corner in a session of its own
$(DPU_CLUSTER_VIEWS)/inputs.sha256: FORCE
	@test -n "$(DPU_LAYOUT)" || { echo "no saved layout of the partition under build/dpu"; exit 1; }
	$(call content_stamp,"$$($(PNR) --version)" corners="$(DPU_CLUSTER_CORNERS)",$(DPU_LAYOUT) \
	    $(sort $(wildcard constraints/dpu/*.sdc)) flow/dpu_cluster/abstract.tcl flow/dpu_cluster/partition_pins.tcl flow/lib/kit.tcl)

$(DPU_CLUSTER_VIEWS)/dpu.lef: $(DPU_CLUSTER_VIEWS)/inputs.sha256
	for corner in $(DPU_CLUSTER_CORNERS); do \
	    VIEWS=$(DPU_CLUSTER_VIEWS) CORNER=$$corner DPU_LAYOUT=$(DPU_LAYOUT) DPU_SDC=$(DPU_VIEW_SDC) \
	        $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_VIEWS)/abstract_$$corner.log flow/dpu_cluster/abstract.tcl > /dev/null \
	        || exit 1; \
	done

# Synthesis of the top's own logic, each partition a black box timed by its slow view
$(DPU_CLUSTER_SYNTH)/inputs.sha256: $(DPU_CLUSTER_VIEWS)/dpu.lef FORCE
	$(call content_stamp,"$$($(SYNTH) --version)" threads=$(THREADS),$(DPU_CLUSTER_RTL) $(DPU_CLUSTER_CONSTRAINTS) \
	    tools/synth.tcl flow/lib/kit.tcl $(DPU_CLUSTER_VIEWS)/inputs.sha256)

$(DPU_CLUSTER_SYNTH)/dpu_cluster.v: $(DPU_CLUSTER_SYNTH)/inputs.sha256
	$(SYNTH_RUN) top=dpu_cluster out=$(DPU_CLUSTER_SYNTH) sdc=$(DPU_CLUSTER_SDC) files="$(DPU_CLUSTER_RTL)" \
	    blackbox=dpu libs=$(DPU_CLUSTER_VIEWS)/dpu_slow.lib lefs=$(DPU_CLUSTER_VIEWS)/dpu.lef \
	    > $(DPU_CLUSTER_SYNTH)/synth.log 2>&1; \
	    status=$$?; grep -E 'FLOW-04[0-2]|ERROR' $(DPU_CLUSTER_SYNTH)/synth.log; exit $$status

# Floorplan: partitions, rows and taps, pins, channel regions, power grid and bumps
$(DPU_CLUSTER_BUILD)/floorplan.sha256: $(DPU_CLUSTER_SYNTH)/dpu_cluster.v $(DPU_CLUSTER_VIEWS)/dpu.lef FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_SYNTH)/inputs.sha256 $(DPU_CLUSTER_VIEWS)/inputs.sha256 \
	    $(DPU_CLUSTER_CONSTRAINTS) $(DPU_CLUSTER_SETUP) flow/dpu_cluster/floorplan.tcl flow/dpu_cluster/grid.tcl)

$(DPU_CLUSTER_BUILD)/floorplan.odb: $(DPU_CLUSTER_BUILD)/floorplan.sha256
	$(DPU_CLUSTER_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_BUILD)/floorplan.log flow/dpu_cluster/floorplan.tcl > /dev/null

# Placement of the top's cells, timing in func at the slow corner
$(DPU_CLUSTER_BUILD)/place.sha256: $(DPU_CLUSTER_BUILD)/floorplan.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_BUILD)/floorplan.sha256 \
	    $(DPU_CLUSTER_CONSTRAINTS) $(DPU_CLUSTER_SETUP) flow/dpu_cluster/place.tcl)

$(DPU_CLUSTER_BUILD)/place.odb: $(DPU_CLUSTER_BUILD)/place.sha256
	$(DPU_CLUSTER_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_BUILD)/place.log flow/dpu_cluster/place.tcl > /dev/null
	@cat $(DPU_CLUSTER_BUILD)/reports/place_summary.rpt

# Pictures of the saved stages
$(DPU_CLUSTER_BUILD)/%.png: $(DPU_CLUSTER_BUILD)/%.odb flow/dpu_cluster/image.tcl
	DEF=$(DPU_CLUSTER_BUILD)/$*.def IMAGE=$@ $(DPU_CLUSTER_IMAGE)

# Global route and the central channel's fill
$(DPU_CLUSTER_BUILD)/groute.sha256: $(DPU_CLUSTER_BUILD)/place.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_BUILD)/place.sha256 \
	    $(DPU_CLUSTER_CONSTRAINTS) $(DPU_CLUSTER_SETUP) flow/dpu_cluster/groute.tcl)

$(DPU_CLUSTER_BUILD)/groute.odb: $(DPU_CLUSTER_BUILD)/groute.sha256
	$(DPU_CLUSTER_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_BUILD)/groute.log flow/dpu_cluster/groute.tcl > /dev/null
	@cat $(DPU_CLUSTER_BUILD)/reports/groute_channel.rpt

# Clock trees and repair
$(DPU_CLUSTER_BUILD)/clock.sha256: $(DPU_CLUSTER_BUILD)/place.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_CLUSTER_BUILD)/place.sha256 \
	    $(DPU_CLUSTER_CONSTRAINTS) $(DPU_CLUSTER_SETUP) flow/dpu_cluster/clock.tcl)

$(DPU_CLUSTER_BUILD)/clock.odb: $(DPU_CLUSTER_BUILD)/clock.sha256
	$(DPU_CLUSTER_ENV) $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_BUILD)/clock.log flow/dpu_cluster/clock.tcl > /dev/null
	@cat $(DPU_CLUSTER_BUILD)/reports/clock_summary.rpt

# Timing ECO round on the clocked layout; ECO_EDITS may name a script of edits to apply first
$(DPU_CLUSTER_BUILD)/eco.odb: $(DPU_CLUSTER_BUILD)/clock.odb flow/dpu_cluster/eco.tcl $(ECO_EDITS)
	ECO_FROM=$(DPU_CLUSTER_BUILD)/clock.odb $(if $(ECO_EDITS),ECO_EDITS=$(ECO_EDITS)) $(DPU_CLUSTER_ENV) \
	    $(PNR_RUN) $(PNR_LOG) $(DPU_CLUSTER_BUILD)/eco.log flow/dpu_cluster/eco.tcl > /dev/null
	@cat $(DPU_CLUSTER_BUILD)/reports/eco_summary.rpt

.PHONY: views-dpu_cluster synth-dpu_cluster floorplan-dpu_cluster place-dpu_cluster groute-dpu_cluster \
    clock-dpu_cluster eco-dpu_cluster
views-dpu_cluster: $(DPU_CLUSTER_VIEWS)/dpu.lef
synth-dpu_cluster: $(DPU_CLUSTER_SYNTH)/dpu_cluster.v
floorplan-dpu_cluster: $(DPU_CLUSTER_BUILD)/floorplan.odb $(DPU_CLUSTER_BUILD)/floorplan.png
place-dpu_cluster: $(DPU_CLUSTER_BUILD)/place.odb $(DPU_CLUSTER_BUILD)/place.png
groute-dpu_cluster: $(DPU_CLUSTER_BUILD)/groute.odb
clock-dpu_cluster: $(DPU_CLUSTER_BUILD)/clock.odb
eco-dpu_cluster: $(DPU_CLUSTER_BUILD)/eco.odb
