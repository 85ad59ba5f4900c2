# Partition dpu: synthesis, floorplan, placement, clock trees and ECO.
# Each stage runs again only when the content of its inputs changes: a stamp file holds the hashes of
# the inputs and settings, and is rewritten only when they differ.

DPU_BUILD := build/dpu
DPU_SYNTH := build/synth/dpu
DPU_RTL := rtl/dpu_pkg.sv $(filter-out rtl/dpu_pkg.sv rtl/dpu_cluster.sv rtl/cluster_%,$(sort $(wildcard rtl/*.sv)))
DPU_SDC := constraints/dpu/func.sdc
DPU_CONSTRAINTS := $(sort $(wildcard constraints/dpu/*.sdc)) /opt/signoff/sdc.tcl
DPU_FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

# $(call content_stamp,SETTINGS,FILES): rewrites the target only if the settings or the files' content changed
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(1); sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis
$(DPU_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,"$$($(SYNTH) --version)" threads=$(THREADS),$(DPU_RTL) $(DPU_CONSTRAINTS) tools/synth.tcl flow/lib/kit.tcl)

$(DPU_SYNTH)/dpu.v: $(DPU_SYNTH)/inputs.sha256
	$(SYNTH_RUN) top=dpu out=$(DPU_SYNTH) sdc=$(DPU_SDC) files="$(DPU_RTL)" > $(DPU_SYNTH)/synth.log 2>&1; \
	    status=$$?; grep -E '$(SYNTH_LOG_LINES)' $(DPU_SYNTH)/synth.log; exit $$status

# Floorplan: die, macros, scan flops, taps, grid and pins
$(DPU_BUILD)/floorplan.sha256: $(DPU_SYNTH)/dpu.v FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_SYNTH)/dpu.v $(DPU_CONSTRAINTS) flow/dpu/setup.tcl flow/dpu/floorplan.tcl flow/dpu_cluster/partition_pins.tcl $(DPU_FLOW_LIB))

$(DPU_BUILD)/2_floorplan.odb: $(DPU_BUILD)/floorplan.sha256
	$(PNR_RUN) $(PNR_LOG) $(DPU_BUILD)/floorplan.log flow/dpu/floorplan.tcl > /dev/null

# Placement: scan chains, timing-driven placement and repair
$(DPU_BUILD)/place.sha256: $(DPU_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_BUILD)/2_floorplan.odb $(DPU_CONSTRAINTS) flow/dpu/setup.tcl flow/dpu/place.tcl flow/dpu_cluster/partition_pins.tcl $(DPU_FLOW_LIB))

$(DPU_BUILD)/3_place.odb: $(DPU_BUILD)/place.sha256
	$(PNR_RUN) $(PNR_LOG) $(DPU_BUILD)/place.log flow/dpu/place.tcl > /dev/null
	@cat $(DPU_BUILD)/reports/3_place.summary.txt

# Clock trees, port budgets on the built tree, setup and hold repair
$(DPU_BUILD)/clock.sha256: $(DPU_BUILD)/3_place.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_BUILD)/3_place.odb $(DPU_CONSTRAINTS) flow/dpu/setup.tcl flow/dpu/clock.tcl $(DPU_FLOW_LIB))

$(DPU_BUILD)/4_cts.odb: $(DPU_BUILD)/clock.sha256
	$(PNR_RUN) $(PNR_LOG) $(DPU_BUILD)/clock.log flow/dpu/clock.tcl > /dev/null
	@cat $(DPU_BUILD)/reports/4_cts.summary.txt

# Timing ECO on the clock tree stage
$(DPU_BUILD)/5_eco.odb: $(DPU_BUILD)/4_cts.odb flow/dpu/eco.tcl
	ECO_FROM=4_cts $(PNR_RUN) $(PNR_LOG) $(DPU_BUILD)/eco.log flow/dpu/eco.tcl > /dev/null
	@cat $(DPU_BUILD)/reports/5_eco.summary.txt

# Floorplan and scan targets held against the placed layout, with the flow's settings or those given
DPU_CHECK_SETUP ?= flow/dpu/setup.tcl

check-floorplan-dpu: $(DPU_BUILD)/3_place.odb
	CHECK_DEF=$(DPU_BUILD)/3_place.def CHECK_SETUP=$(DPU_CHECK_SETUP) $(PNR_RUN) scripts/check_floorplan.tcl \
	    > $(DPU_BUILD)/reports/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|note|check_floorplan)' $(DPU_BUILD)/reports/check_floorplan.log; exit $$status

# Cell counts for each accepted thread count, from copies of the RTL with the package edited
DPU_THREAD_COUNTS := 12 14 16
DPU_THREAD_RUNS := $(foreach count,$(DPU_THREAD_COUNTS),build/synth/dpu-threads$(count)/results.txt)

build/synth/dpu-threads%/results.txt: $(DPU_RTL) $(DPU_CONSTRAINTS) tools/synth.tcl flow/lib/kit.tcl
	@mkdir -p $(@D)/rtl
	cp $(DPU_RTL) $(@D)/rtl/
	sed -i -E 's/(localparam int THREADS = )[0-9]+;/\1$*;/' $(@D)/rtl/dpu_pkg.sv
	grep -q 'THREADS = $*;' $(@D)/rtl/dpu_pkg.sv
	$(SYNTH_RUN) top=dpu out=$(@D) sdc=$(DPU_SDC) files="$(addprefix $(@D)/,$(DPU_RTL))" > $(@D)/synth.log 2>&1

.PHONY: synth-dpu floorplan-dpu place-dpu dpu-placed clock-dpu eco-dpu check-floorplan-dpu dpu-thread-counts early-dpu
synth-dpu: $(DPU_SYNTH)/dpu.v
floorplan-dpu: $(DPU_BUILD)/2_floorplan.odb
place-dpu: $(DPU_BUILD)/3_place.odb
dpu-placed: place-dpu
clock-dpu: $(DPU_BUILD)/4_cts.odb
eco-dpu: $(DPU_BUILD)/5_eco.odb
dpu-thread-counts: $(DPU_THREAD_RUNS)
	@for count in $(DPU_THREAD_COUNTS); do printf 'THREADS=%s ' $$count; grep '^cells' build/synth/dpu-threads$$count/results.txt; done

early-dpu: $(DPU_BUILD)/3_place.odb
	signoff run signoff/dpu.toml --early $(DPU_BUILD)/3_place.def

# Global route, repair on routed estimates, fill, detailed route and antennas
$(DPU_BUILD)/route.sha256: $(DPU_BUILD)/4_cts.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_BUILD)/4_cts.odb $(DPU_CONSTRAINTS) flow/dpu/setup.tcl flow/dpu/route.tcl $(DPU_FLOW_LIB))

$(DPU_BUILD)/5_route.odb: $(DPU_BUILD)/route.sha256
	$(PNR_RUN) $(PNR_LOG) $(DPU_BUILD)/route.log flow/dpu/route.tcl > /dev/null
	@cat $(DPU_BUILD)/reports/5_groute_repair.scenes.txt

# Final database, netlist and parasitics, and timing on them
$(DPU_BUILD)/final.sha256: $(DPU_BUILD)/5_route.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_BUILD)/5_route.odb $(DPU_CONSTRAINTS) flow/dpu/setup.tcl flow/dpu/finish.tcl $(DPU_FLOW_LIB))

$(DPU_BUILD)/6_final.odb $(DPU_BUILD)/6_final.def $(DPU_BUILD)/6_final.v $(DPU_BUILD)/6_final.spef &: $(DPU_BUILD)/final.sha256
	$(PNR_RUN) $(PNR_LOG) $(DPU_BUILD)/finish.log flow/dpu/finish.tcl > /dev/null
	@cat $(DPU_BUILD)/reports/6_final.scenes.txt $(DPU_BUILD)/reports/6_final.clock_slew.txt

# GDS: the DEF streamed with the kit's drawn cells. The fake SRAMs have no layout and stay empty.
DPU_KIT := $(FLOW_HOME)/platforms/asap7
DPU_KIT_LEFS := $(DPU_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(DPU_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(DPU_KIT)/lef/fakeram_256x128.lef $(DPU_KIT)/lef/fakeregfile_128x64.lef
DPU_KIT_GDS := $(foreach vt,L R SL,$(DPU_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(DPU_BUILD)/6_final.gds: $(DPU_BUILD)/6_final.def flow/lib/stream.py
	klayout -zz -rd def_file=$(DPU_BUILD)/6_final.def -rd gds_file=$@ -rd top=dpu -rd tech=$(DPU_KIT)/KLayout/asap7.lyt \
	    -rd lefs="$(DPU_KIT_LEFS)" -rd cells="$(DPU_KIT_GDS)" -rd allow_empty='fake.*' -r flow/lib/stream.py \
	    > $(DPU_BUILD)/gds.log 2>&1; status=$$?; grep '^stream:' $(DPU_BUILD)/gds.log; exit $$status

# Views for the top: the abstract and a timing view at each corner, each in a session of its own
DPU_VIEWS := $(DPU_BUILD)/dpu.lef $(DPU_BUILD)/dpu_slow.lib $(DPU_BUILD)/dpu_typ.lib $(DPU_BUILD)/dpu_fast.lib

$(DPU_BUILD)/views.sha256: $(DPU_BUILD)/6_final.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)",$(DPU_BUILD)/6_final.odb $(DPU_BUILD)/6_final.spef $(DPU_CONSTRAINTS) flow/dpu/setup.tcl flow/dpu/views.tcl $(DPU_FLOW_LIB))

$(DPU_BUILD)/dpu.lef: $(DPU_BUILD)/views.sha256
	VIEW=lef $(PNR_RUN) $(PNR_LOG) $(DPU_BUILD)/views_lef.log flow/dpu/views.tcl > /dev/null

$(DPU_BUILD)/dpu_%.lib: $(DPU_BUILD)/views.sha256
	VIEW=$* $(PNR_RUN) $(PNR_LOG) $(DPU_BUILD)/views_$*.log flow/dpu/views.tcl > /dev/null

# Picture of the final layout
runs/dpu-layout.png: $(DPU_BUILD)/6_final.def flow/dpu/image.tcl
	DEF=$(DPU_BUILD)/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/dpu/image.tcl \
	    > $(DPU_BUILD)/image.log 2>&1

# Sign-off, whole, when any input of the run changed
DPU_SIGNOFF_INPUTS = signoff/dpu.toml signoff/dpu.limits.toml designs/dpu.json $(wildcard signoff/pending tb/pending runs/signoff.csv) \
    $(DPU_RTL) $(sort $(wildcard tb/*.sv tb/models/*.v)) $(DPU_CONSTRAINTS) $(DPU_SYNTH)/dpu.v \
    $(DPU_BUILD)/6_final.def $(DPU_BUILD)/6_final.gds

$(DPU_BUILD)/signoff.sha256: $(DPU_SYNTH)/dpu.v $(DPU_BUILD)/6_final.def $(DPU_BUILD)/6_final.gds FORCE
	$(call content_stamp,"$$(signoff --version 2>&1 | head -1)",$(DPU_SIGNOFF_INPUTS))

$(DPU_BUILD)/signoff.txt: $(DPU_BUILD)/signoff.sha256
	signoff run signoff/dpu.toml -j $(THREADS) > $@.log 2>&1; status=$$?; tail -1 $@.log; cp $@.log $@; exit $$status

.PHONY: route-dpu final-dpu signoff-dpu
route-dpu: $(DPU_BUILD)/5_route.odb
final-dpu: $(DPU_BUILD)/6_final.gds $(DPU_VIEWS) runs/dpu-layout.png
signoff-dpu: $(DPU_BUILD)/signoff.txt
