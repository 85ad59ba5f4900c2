# ECO 1: a ring write to CYCLES clears the four performance counters together.
# The 1.0 RTL, constraints and flow stay as they are, so that make still rebuilds the 1.0 databases.
# The RTL and bench changes are patches, applied here to copies; the layout change is a stage on the
# partition's routed 1.0 database, and the top keeps its 1.0 layout.

ECO1 := build/eco1
ECO1_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_bench.patch)
ECO1_DPU := build/dpu_eco1
ECO1_CLUSTER := build/dpu_cluster_eco1
ECO1_SYNTH := $(ECO1)/synth/dpu
ECO1_DPU_RTL := $(addprefix $(ECO1)/,$(DPU_RTL))

# Patched copies of the RTL and the bench
$(ECO1)/sources.sha256: FORCE
	$(call content_stamp,patches,$(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)) $(ECO1_PATCHES))

$(ECO1)/sources.done: $(ECO1)/sources.sha256
	rm -rf $(ECO1)/rtl $(ECO1)/tb
	cp -r rtl tb $(ECO1)/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

.PHONY: eco1-sources
eco1-sources: $(ECO1)/sources.done

# The patched RTL synthesized again, as 1.0's was: the reference for the equivalence of the ECO'd layout
$(ECO1_SYNTH)/inputs.sha256: $(ECO1)/sources.done FORCE
	$(call content_stamp,"$$($(SYNTH) --version)" threads=$(THREADS),$(ECO1_DPU_RTL) $(DPU_CONSTRAINTS) tools/synth.tcl flow/lib/kit.tcl)

$(ECO1_SYNTH)/dpu.v: $(ECO1_SYNTH)/inputs.sha256
	$(SYNTH_RUN) top=dpu out=$(ECO1_SYNTH) sdc=$(DPU_SDC) files="$(ECO1_DPU_RTL)" > $(ECO1_SYNTH)/synth.log 2>&1; \
	    status=$$?; grep -E '$(SYNTH_LOG_LINES)' $(ECO1_SYNTH)/synth.log; exit $$status

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)/dpu.v

# The patch logic alone, synthesized as the partition is, for the ECO stage to place
ECO1_PATCH := $(ECO1)/patch
$(ECO1_PATCH)/inputs.sha256: FORCE
	$(call content_stamp,"$$($(SYNTH) --version)" threads=$(THREADS),eco/eco1_patch.sv eco/eco1_patch.sdc tools/synth.tcl flow/lib/kit.tcl)

$(ECO1_PATCH)/eco1_counter_clear.v: $(ECO1_PATCH)/inputs.sha256
	$(SYNTH_RUN) top=eco1_counter_clear out=$(ECO1_PATCH) sdc=eco/eco1_patch.sdc files=eco/eco1_patch.sv \
	    > $(ECO1_PATCH)/synth.log 2>&1; status=$$?; grep -E '$(SYNTH_LOG_LINES)' $(ECO1_PATCH)/synth.log; exit $$status

# ECO stage on the routed 1.0 partition: patch placed and routed, then extracted and timed
$(ECO1_DPU)/eco.sha256: $(DPU_BUILD)/6_final.odb $(ECO1_PATCH)/eco1_counter_clear.v FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(DPU_BUILD)/6_final.odb $(DPU_BUILD)/6_final.spef \
	    $(ECO1_PATCH)/eco1_counter_clear.v $(DPU_CONSTRAINTS) flow/dpu/setup.tcl eco/eco1_dpu.tcl $(DPU_FLOW_LIB))

$(ECO1_DPU)/6_final.odb $(ECO1_DPU)/6_final.def $(ECO1_DPU)/6_final.v $(ECO1_DPU)/6_final.spef &: $(ECO1_DPU)/eco.sha256
	$(PNR_RUN) $(PNR_LOG) $(ECO1_DPU)/eco.log eco/eco1_dpu.tcl > /dev/null
	@cat $(ECO1_DPU)/reports/6_final.scenes.txt $(ECO1_DPU)/reports/6_final.clock_slew.txt

.PHONY: eco1-dpu
eco1-dpu: $(ECO1_DPU)/6_final.odb

# GDS of the patched partition, streamed as 1.0's
$(ECO1_DPU)/6_final.gds: $(ECO1_DPU)/6_final.def flow/lib/stream.py
	klayout -zz -rd def_file=$(ECO1_DPU)/6_final.def -rd gds_file=$@ -rd top=dpu -rd tech=$(DPU_KIT)/KLayout/asap7.lyt \
	    -rd lefs="$(DPU_KIT_LEFS)" -rd cells="$(DPU_KIT_GDS)" -rd allow_empty='fake.*' -r flow/lib/stream.py \
	    > $(ECO1_DPU)/gds.log 2>&1; status=$$?; grep '^stream:' $(ECO1_DPU)/gds.log; exit $$status

# Views of the patched partition for the top, each in a session of its own
ECO1_DPU_VIEWS := $(ECO1_DPU)/dpu.lef $(ECO1_DPU)/dpu_slow.lib $(ECO1_DPU)/dpu_typ.lib $(ECO1_DPU)/dpu_fast.lib

$(ECO1_DPU)/views.sha256: $(ECO1_DPU)/6_final.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)",$(ECO1_DPU)/6_final.odb $(ECO1_DPU)/6_final.spef $(DPU_CONSTRAINTS) flow/dpu/setup.tcl eco/eco1_views.tcl $(DPU_FLOW_LIB))

$(ECO1_DPU)/dpu.lef: $(ECO1_DPU)/views.sha256
	VIEW=lef $(PNR_RUN) $(PNR_LOG) $(ECO1_DPU)/views_lef.log eco/eco1_views.tcl > /dev/null

$(ECO1_DPU)/dpu_%.lib: $(ECO1_DPU)/views.sha256
	VIEW=$* $(PNR_RUN) $(PNR_LOG) $(ECO1_DPU)/views_$*.log eco/eco1_views.tcl > /dev/null

.PHONY: final-dpu_eco1
final-dpu_eco1: $(ECO1_DPU)/6_final.gds $(ECO1_DPU_VIEWS) $(ECO1_SYNTH)/dpu.v

# Design descriptions and sign-off configurations of the ECO, written from the 1.0 ones
ECO1_CONFIGS := designs/dpu_eco1.json designs/dpu_cluster_eco1.json signoff/dpu_eco1.toml signoff/dpu_cluster_eco1.toml

$(ECO1_CONFIGS) &: designs/dpu.json designs/dpu_cluster.json signoff/dpu.toml signoff/dpu_cluster.toml eco/eco1_config.py
	python3 eco/eco1_config.py

.PHONY: eco1-configs
eco1-configs: $(ECO1_CONFIGS)

# The top's own logic synthesized again from the patched copies, against the patched partition's views
ECO1_CLUSTER_SYNTH := $(ECO1)/synth/dpu_cluster
ECO1_CLUSTER_RTL := $(addprefix $(ECO1)/,$(DPU_CLUSTER_RTL))
$(ECO1_CLUSTER_SYNTH)/%: THREADS := 4

$(ECO1_CLUSTER_SYNTH)/inputs.sha256: $(ECO1)/sources.done $(ECO1_DPU_VIEWS) FORCE
	$(call content_stamp,"$$($(SYNTH) --version)" threads=$(THREADS),$(ECO1_CLUSTER_RTL) $(DPU_CLUSTER_CONSTRAINTS) \
	    tools/synth.tcl flow/lib/kit.tcl $(ECO1_DPU)/dpu_slow.lib $(ECO1_DPU)/dpu.lef)

$(ECO1_CLUSTER_SYNTH)/dpu_cluster.v: $(ECO1_CLUSTER_SYNTH)/inputs.sha256
	$(SYNTH_RUN) top=dpu_cluster out=$(ECO1_CLUSTER_SYNTH) sdc=$(DPU_CLUSTER_SDC) files="$(ECO1_CLUSTER_RTL)" \
	    blackbox=dpu libs=$(ECO1_DPU)/dpu_slow.lib lefs=$(ECO1_DPU)/dpu.lef \
	    > $(ECO1_CLUSTER_SYNTH)/synth.log 2>&1; \
	    status=$$?; grep -E '$(SYNTH_LOG_LINES)' $(ECO1_CLUSTER_SYNTH)/synth.log; exit $$status

# The top's layout is 1.0's. Its DEF gets a first comment line that names the release: the sign-off
# command refuses a [frozen] start that is byte for byte the final file, and with the line it
# compares the two and must find every kept item unchanged.
ECO1_CLUSTER_LAYOUT := $(addprefix $(ECO1_CLUSTER)/6_final.,def odb v spef)

$(ECO1_CLUSTER)/6_final.def: $(DPU_CLUSTER_BUILD)/6_final.def
	@mkdir -p $(@D)
	{ echo "# dpu_cluster release 1.1: the 1.0 layout, unchanged, with the ECO 1 partition in its eight places"; cat $<; } > $@

$(filter-out %.def,$(ECO1_CLUSTER_LAYOUT)): $(ECO1_CLUSTER)/6_final.%: $(DPU_CLUSTER_BUILD)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# GDS of the top: its 1.0 DEF streamed with the patched partition's abstract and GDS
ECO1_CLUSTER_LEFS := $(filter-out $(DPU_CLUSTER_VIEWS)/dpu.lef,$(DPU_CLUSTER_LEFS)) $(ECO1_DPU)/dpu.lef
ECO1_CLUSTER_CELL_GDS := $(filter-out build/dpu/6_final.gds,$(DPU_CLUSTER_CELL_GDS)) $(ECO1_DPU)/6_final.gds

$(ECO1_CLUSTER)/6_final.gds: $(ECO1_CLUSTER)/6_final.def $(ECO1_DPU)/dpu.lef $(ECO1_DPU)/6_final.gds flow/lib/stream.py \
    flow/lib/block_places.py
	@mkdir -p $(@D)
	klayout -zz -rd def_file=$(ECO1_CLUSTER)/6_final.def -rd gds_file=$@ -rd top=dpu_cluster \
	    -rd tech=$(DPU_CLUSTER_KIT)/KLayout/asap7.lyt -rd lefs="$(ECO1_CLUSTER_LEFS)" -rd cells="$(ECO1_CLUSTER_CELL_GDS)" \
	    -rd allow_empty='fake.*' -r flow/lib/stream.py > $(ECO1_CLUSTER)/gds.log 2>&1 && \
	klayout -zz -rd def_file=$(ECO1_CLUSTER)/6_final.def -rd gds_file=$@ -rd top=dpu_cluster -rd blocks=dpu \
	    -r flow/lib/block_places.py >> $(ECO1_CLUSTER)/gds.log 2>&1; \
	    status=$$?; grep -E '^(stream|block_places):' $(ECO1_CLUSTER)/gds.log; exit $$status

.PHONY: final-dpu_cluster_eco1
final-dpu_cluster_eco1: $(ECO1_CLUSTER_LAYOUT) $(ECO1_CLUSTER)/6_final.gds $(ECO1_CLUSTER_SYNTH)/dpu_cluster.v

# The own scripts on the ECO's layouts: the patched partition under the 1.0 top, with the ECO's sign-off
# results, each script writing into folders of its own
ECO1_SIGNOFF := build/signoff/dpu_eco1
ECO1_CLUSTER_SIGNOFF := build/signoff/dpu_cluster_eco1
ECO1_SCRIPT_VARS := CHECKS_BUILD=build/checks-eco1 CHECKS_DPU_NETLIST=$(ECO1_DPU)/6_final.v \
    TARGETS_BUILD=build/targets-eco1 TARGETS_DPU_DEF=$(ECO1_DPU)/6_final.def TARGETS_DPU_DB=$(ECO1_DPU)/6_final.odb \
    TARGETS_DPU_NETLIST=$(ECO1_DPU)/6_final.v TARGETS_DPU_LIB_SLOW=$(ECO1_DPU)/dpu_slow.lib \
    TARGETS_DPU_LIB_FAST=$(ECO1_DPU)/dpu_fast.lib TARGETS_DPU_REPORT=$(ECO1_SIGNOFF)/report.json \
    TARGETS_DPU_CLUSTER_REPORT=$(ECO1_CLUSTER_SIGNOFF)/report.json TARGETS_DPU_POWER=$(ECO1_SIGNOFF)/power/instances.tsv \
    TARGETS_DPU_CLUSTER_POWER=$(ECO1_CLUSTER_SIGNOFF)/power/instances.tsv \
    TARGETS_DPU_SPEF_SLOW=$(ECO1_SIGNOFF)/parasitics/SS.spef TARGETS_DPU_SPEF_FAST=$(ECO1_SIGNOFF)/parasitics/FF.spef \
    TARGETS_DPU_SPEF_TYPICAL=$(ECO1_SIGNOFF)/parasitics/TT.spef \
    TARGETS_DPU_CLUSTER_SPEF_SLOW=$(ECO1_CLUSTER_SIGNOFF)/parasitics/SS.spef \
    TARGETS_DPU_CLUSTER_SPEF_FAST=$(ECO1_CLUSTER_SIGNOFF)/parasitics/FF.spef \
    TARGETS_DPU_CLUSTER_SPEF_TYPICAL=$(ECO1_CLUSTER_SIGNOFF)/parasitics/TT.spef \
    SCAN_CHAINS_BUILD=build/scan_chains-eco1 SCAN_CHAINS_OUT=build/scan_chains-eco1/scan \
    SCAN_CHAINS_DPU_DEF=$(ECO1_DPU)/6_final.def SCAN_CHAINS_DPU_LEF=$(ECO1_DPU)/dpu.lef

# The patch adds no flop, so the chains traced from the ECO's layouts must be 1.0's, as committed.
# The files' comment lines name their sources and differ.
.PHONY: eco1-scan-chains
eco1-scan-chains:
	$(MAKE) scan-chains $(ECO1_SCRIPT_VARS)
	diff -r -I '^#' doc/scan build/scan_chains-eco1/scan && echo "eco1-scan-chains: the chains are those of release 1.0"

ECO1_SCRIPTS := $(addprefix eco1-,$(filter-out scan-chains,$(SIGNOFF_SCRIPTS)))
.PHONY: $(ECO1_SCRIPTS)
$(ECO1_SCRIPTS): eco1-%:
	$(MAKE) $* $(ECO1_SCRIPT_VARS)

# The committed descriptions and configurations are the generator's output
.PHONY: eco1-configs-check
eco1-configs-check:
	python3 eco/eco1_config.py
	git diff --exit-code -- $(ECO1_CONFIGS) && echo "eco1-configs-check: the committed files are the generator's"

# Hand-off of release 1.1 beside 1.0's: the patched partition, and the top's 1.0 layout with it. The
# hand-off reads each level's sign-off results under the level's own name, so a folder of links
# names the ECO runs so.
ECO1_HANDOFF := build/handoff-1.1
ECO1_HANDOFF_SIGNOFF := $(ECO1)/signoff-levels

.PHONY: handoff-eco1
handoff-eco1:
	@mkdir -p $(ECO1_HANDOFF_SIGNOFF)
	ln -sfn ../../signoff/dpu_eco1 $(ECO1_HANDOFF_SIGNOFF)/dpu
	ln -sfn ../../signoff/dpu_cluster_eco1 $(ECO1_HANDOFF_SIGNOFF)/dpu_cluster
	$(MAKE) handoff HANDOFF_DIR=$(ECO1_HANDOFF) HANDOFF_DPU=$(ECO1_DPU) HANDOFF_CLUSTER=$(ECO1_CLUSTER) \
	    HANDOFF_SIGNOFF=$(ECO1_HANDOFF_SIGNOFF) HANDOFF_STAGE_dpu="ECO 1 stage (eco/eco1_dpu.tcl) on the 1.0 layout" \
	    HANDOFF_STAGE_dpu_cluster="final stage (flow/dpu_cluster/finish.tcl), the 1.0 layout" \
	    HANDOFF_VIEWS_SCRIPT=eco/eco1_views.tcl HANDOFF_NOTE="release 1.1: ECO 1 on the 1.0 databases"

ifeq ($(HANDOFF_DIR),build/handoff)
handoff: handoff-eco1
endif
