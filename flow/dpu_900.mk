# Partition dpu, 900 MHz grade: release 1.1's function (the RTL with ECO 1's patch) implemented again
# for a 1.111 ns clock, inside the 1.0 outline and pins. Stages run again only when the content of their
# inputs changes, as the 1.0 partition's do.

DPU_900_BUILD := build/dpu_900
DPU_900_SYNTH := build/synth/dpu_900
DPU_900_RTL := $(ECO1_DPU_RTL)
DPU_900_SDC := constraints/dpu_900/func.sdc
DPU_900_CONSTRAINTS := $(sort $(wildcard constraints/dpu_900/*.sdc)) /opt/signoff/sdc.tcl
DPU_900_SETUP := flow/dpu_900/setup.tcl flow/dpu_900/footprint.tcl $(DPU_FLOW_LIB)
# The 1.0 final DEF gives the outline and pins. It is an input of the floorplan's stamp but no
# prerequisite, so that the grade never rebuilds 1.0 with its own settings (make final-dpu builds it).
DPU_900_FOOTPRINT := $(DPU_BUILD)/6_final.def

# Synthesis of the patched copies at 1.111 ns
$(DPU_900_SYNTH)/inputs.sha256: $(ECO1)/sources.done FORCE
	$(call content_stamp,"$$($(SYNTH) --version)" threads=$(THREADS),$(DPU_900_RTL) $(DPU_900_CONSTRAINTS) tools/synth.tcl flow/lib/kit.tcl)

$(DPU_900_SYNTH)/dpu.v: $(DPU_900_SYNTH)/inputs.sha256
	$(SYNTH_RUN) top=dpu out=$(DPU_900_SYNTH) sdc=$(DPU_900_SDC) files="$(DPU_900_RTL)" > $(DPU_900_SYNTH)/synth.log 2>&1; \
	    status=$$?; grep -E '$(SYNTH_LOG_LINES)' $(DPU_900_SYNTH)/synth.log; exit $$status

# Floorplan: the 1.0 die and pins, macros, scan flops, taps and grid
$(DPU_900_BUILD)/floorplan.sha256: $(DPU_900_SYNTH)/dpu.v FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_900_SYNTH)/dpu.v $(DPU_900_FOOTPRINT) \
	    $(DPU_900_CONSTRAINTS) $(DPU_900_SETUP) flow/dpu_900/floorplan.tcl)

$(DPU_900_BUILD)/2_floorplan.odb: $(DPU_900_BUILD)/floorplan.sha256
	$(PNR_RUN) $(PNR_LOG) $(DPU_900_BUILD)/floorplan.log flow/dpu_900/floorplan.tcl > /dev/null

# Placement: scan chains, timing-driven placement and repair
$(DPU_900_BUILD)/place.sha256: $(DPU_900_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_900_BUILD)/2_floorplan.odb $(DPU_900_CONSTRAINTS) \
	    $(DPU_900_SETUP) flow/dpu_900/place.tcl)

$(DPU_900_BUILD)/3_place.odb: $(DPU_900_BUILD)/place.sha256
	$(PNR_RUN) $(PNR_LOG) $(DPU_900_BUILD)/place.log flow/dpu_900/place.tcl > /dev/null
	@cat $(DPU_900_BUILD)/reports/3_place.summary.txt

# Clock trees, port budgets on the built tree, setup and hold repair
$(DPU_900_BUILD)/clock.sha256: $(DPU_900_BUILD)/3_place.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_900_BUILD)/3_place.odb $(DPU_900_CONSTRAINTS) \
	    $(DPU_900_SETUP) flow/dpu_900/clock.tcl)

$(DPU_900_BUILD)/4_cts.odb: $(DPU_900_BUILD)/clock.sha256
	$(PNR_RUN) $(PNR_LOG) $(DPU_900_BUILD)/clock.log flow/dpu_900/clock.tcl > /dev/null
	@cat $(DPU_900_BUILD)/reports/4_cts.summary.txt

# Global route, repair on routed estimates, fill, detailed route and antennas
$(DPU_900_BUILD)/route.sha256: $(DPU_900_BUILD)/4_cts.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_900_BUILD)/4_cts.odb $(DPU_900_CONSTRAINTS) \
	    $(DPU_900_SETUP) flow/dpu_900/route.tcl)

$(DPU_900_BUILD)/5_route.odb: $(DPU_900_BUILD)/route.sha256
	$(PNR_RUN) $(PNR_LOG) $(DPU_900_BUILD)/route.log flow/dpu_900/route.tcl > /dev/null
	@cat $(DPU_900_BUILD)/reports/5_groute_repair.scenes.txt

# Final database, netlist and parasitics, and timing on them
$(DPU_900_BUILD)/final.sha256: $(DPU_900_BUILD)/5_route.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_900_BUILD)/5_route.odb $(DPU_900_CONSTRAINTS) \
	    $(DPU_900_SETUP) flow/dpu_900/finish.tcl)

$(DPU_900_BUILD)/6_final.odb $(DPU_900_BUILD)/6_final.def $(DPU_900_BUILD)/6_final.v $(DPU_900_BUILD)/6_final.spef &: \
    $(DPU_900_BUILD)/final.sha256
	$(PNR_RUN) $(PNR_LOG) $(DPU_900_BUILD)/finish.log flow/dpu_900/finish.tcl > /dev/null
	@cat $(DPU_900_BUILD)/reports/6_final.scenes.txt $(DPU_900_BUILD)/reports/6_final.clock_slew.txt

$(DPU_900_BUILD)/6_final.gds: $(DPU_900_BUILD)/6_final.def flow/lib/stream.py
	klayout -zz -rd def_file=$(DPU_900_BUILD)/6_final.def -rd gds_file=$@ -rd top=dpu -rd tech=$(DPU_KIT)/KLayout/asap7.lyt \
	    -rd lefs="$(DPU_KIT_LEFS)" -rd cells="$(DPU_KIT_GDS)" -rd allow_empty='fake.*' -r flow/lib/stream.py \
	    > $(DPU_900_BUILD)/gds.log 2>&1; status=$$?; grep '^stream:' $(DPU_900_BUILD)/gds.log; exit $$status

# Views for the top: the abstract and a timing view at each corner, each in a session of its own
DPU_900_VIEWS := $(DPU_900_BUILD)/dpu.lef $(DPU_900_BUILD)/dpu_slow.lib $(DPU_900_BUILD)/dpu_typ.lib $(DPU_900_BUILD)/dpu_fast.lib

$(DPU_900_BUILD)/views.sha256: $(DPU_900_BUILD)/6_final.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)",$(DPU_900_BUILD)/6_final.odb $(DPU_900_BUILD)/6_final.spef \
	    $(DPU_900_CONSTRAINTS) $(DPU_900_SETUP) flow/dpu_900/views.tcl)

$(DPU_900_BUILD)/dpu.lef: $(DPU_900_BUILD)/views.sha256
	VIEW=lef $(PNR_RUN) $(PNR_LOG) $(DPU_900_BUILD)/views_lef.log flow/dpu_900/views.tcl > /dev/null

$(DPU_900_BUILD)/dpu_%.lib: $(DPU_900_BUILD)/views.sha256
	VIEW=$* $(PNR_RUN) $(PNR_LOG) $(DPU_900_BUILD)/views_$*.log flow/dpu_900/views.tcl > /dev/null

runs/dpu_900-layout.png: $(DPU_900_BUILD)/6_final.def flow/dpu/image.tcl
	DEF=$(DPU_900_BUILD)/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/dpu/image.tcl \
	    > $(DPU_900_BUILD)/image.log 2>&1

# Floorplan and scan targets on the placed layout, with the grade's settings
check-floorplan-dpu_900: $(DPU_900_BUILD)/3_place.odb
	CHECK_DEF=$(DPU_900_BUILD)/3_place.def CHECK_SETUP=flow/dpu_900/setup.tcl $(PNR_RUN) scripts/check_floorplan.tcl \
	    > $(DPU_900_BUILD)/reports/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|note|check_floorplan)' $(DPU_900_BUILD)/reports/check_floorplan.log; exit $$status

# Equivalence of the placed netlist with the patched RTL
equiv-dpu_900: $(DPU_900_BUILD)/3_place.odb
	tools/equiv.sh dpu $(DPU_900_BUILD)/3_place.v "$(DPU_900_RTL)" $(DPU_900_SYNTH)/stages

# Early sign-off on the placed DEF, in a folder of its own so that a whole run's results stay
early-dpu_900: $(DPU_900_BUILD)/3_place.odb
	signoff run signoff/dpu_900.toml --early $(DPU_900_BUILD)/3_place.def --out build/signoff/early-dpu_900

.PHONY: synth-dpu_900 floorplan-dpu_900 place-dpu_900 clock-dpu_900 route-dpu_900 final-dpu_900 check-floorplan-dpu_900 \
    equiv-dpu_900 early-dpu_900
synth-dpu_900: $(DPU_900_SYNTH)/dpu.v
floorplan-dpu_900: $(DPU_900_BUILD)/2_floorplan.odb
place-dpu_900: $(DPU_900_BUILD)/3_place.odb
clock-dpu_900: $(DPU_900_BUILD)/4_cts.odb
route-dpu_900: $(DPU_900_BUILD)/5_route.odb
final-dpu_900: $(DPU_900_BUILD)/6_final.gds $(DPU_900_VIEWS) runs/dpu_900-layout.png
