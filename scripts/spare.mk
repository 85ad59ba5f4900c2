# The own scripts, floorplan checks and hand-off of the spare cells: their layouts, views and sign-off
# results with the compact outline's constraints, each script writing into folders of its own

SPARE_DPU ?= build/dpu_spare
SPARE_CLUSTER ?= build/dpu_cluster_spare
SPARE_SIGNOFF ?= build/signoff/dpu_spare
SPARE_CLUSTER_SIGNOFF ?= build/signoff/dpu_cluster_spare
SPARE_CONSTRAINTS ?= constraints/dpu_compact
SPARE_CLUSTER_CONSTRAINTS ?= constraints/dpu_cluster_compact
SPARE_CHECKS_BUILD ?= build/checks-spare
SPARE_TARGETS_BUILD ?= build/targets-spare
SPARE_SCAN_CHAINS_BUILD ?= build/scan_chains-spare

# The spare levels keep the compact outline's die and bumps, and so its static drop shares.
SPARE_IR_SPLIT := $(COMPACT_IR_SPLIT)

SPARE_SCRIPT_VARS := CHECKS_BUILD=$(SPARE_CHECKS_BUILD) CHECKS_DPU_NETLIST=$(SPARE_DPU)/6_final.v \
    CHECKS_CLUSTER_NETLIST=$(SPARE_CLUSTER)/6_final.v \
    TARGETS_BUILD=$(SPARE_TARGETS_BUILD) TARGETS_DPU_DEF=$(SPARE_DPU)/6_final.def TARGETS_DPU_DB=$(SPARE_DPU)/6_final.odb \
    TARGETS_DPU_NETLIST=$(SPARE_DPU)/6_final.v TARGETS_DPU_LIB_SLOW=$(SPARE_DPU)/dpu_slow.lib \
    TARGETS_DPU_LIB_FAST=$(SPARE_DPU)/dpu_fast.lib TARGETS_DPU_CLUSTER_DEF=$(SPARE_CLUSTER)/6_final.def \
    TARGETS_DPU_CLUSTER_DB=$(SPARE_CLUSTER)/6_final.odb TARGETS_DPU_CLUSTER_NETLIST=$(SPARE_CLUSTER)/6_final.v \
    TARGETS_DPU_REPORT=$(SPARE_SIGNOFF)/report.json TARGETS_DPU_CLUSTER_REPORT=$(SPARE_CLUSTER_SIGNOFF)/report.json \
    TARGETS_DPU_POWER=$(SPARE_SIGNOFF)/power/instances.tsv \
    TARGETS_DPU_CLUSTER_POWER=$(SPARE_CLUSTER_SIGNOFF)/power/instances.tsv \
    TARGETS_DPU_SPEF_SLOW=$(SPARE_SIGNOFF)/parasitics/SS.spef TARGETS_DPU_SPEF_FAST=$(SPARE_SIGNOFF)/parasitics/FF.spef \
    TARGETS_DPU_SPEF_TYPICAL=$(SPARE_SIGNOFF)/parasitics/TT.spef \
    TARGETS_DPU_CLUSTER_SPEF_SLOW=$(SPARE_CLUSTER_SIGNOFF)/parasitics/SS.spef \
    TARGETS_DPU_CLUSTER_SPEF_FAST=$(SPARE_CLUSTER_SIGNOFF)/parasitics/FF.spef \
    TARGETS_DPU_CLUSTER_SPEF_TYPICAL=$(SPARE_CLUSTER_SIGNOFF)/parasitics/TT.spef \
    TARGETS_DPU_CONSTRAINTS=$(SPARE_CONSTRAINTS) TARGETS_DPU_CLUSTER_CONSTRAINTS=$(SPARE_CLUSTER_CONSTRAINTS) \
    TARGETS_DPU_START_UTILIZATION= TARGETS_IR_SPLIT="$(SPARE_IR_SPLIT)" \
    SCAN_CHAINS_BUILD=$(SPARE_SCAN_CHAINS_BUILD) SCAN_CHAINS_OUT=$(SPARE_SCAN_CHAINS_BUILD)/scan \
    SCAN_CHAINS_DPU_DEF=$(SPARE_DPU)/6_final.def SCAN_CHAINS_DPU_CLUSTER_DEF=$(SPARE_CLUSTER)/6_final.def \
    SCAN_CHAINS_DPU_LEF=$(SPARE_DPU)/dpu.lef

# The spare flops join the chains, so the descriptions are new and stay in the build folder.
SPARE_SCRIPTS := $(addprefix spare-,$(SIGNOFF_SCRIPTS))
.PHONY: $(SPARE_SCRIPTS)
$(SPARE_SCRIPTS): spare-%:
	$(MAKE) $* $(SPARE_SCRIPT_VARS)

.PHONY: spare-flat-ports spare-bad-flat-ports
spare-flat-ports:
	$(MAKE) flat-ports $(SPARE_SCRIPT_VARS)

spare-bad-flat-ports:
	$(MAKE) bad-flat-ports $(SPARE_SCRIPT_VARS)

# Floorplan checks with the compact figures
DPU_SPARE_BUILD ?= build/dpu_spare
DPU_CLUSTER_SPARE_BUILD ?= build/dpu_cluster_spare
DPU_CLUSTER_SPARE_VIEWS ?= build/dpu_spare

.PHONY: check-floorplan-dpu_spare check-floorplan-dpu_cluster_spare
check-floorplan-dpu_spare: $(DPU_SPARE_BUILD)/3_place.odb
	@mkdir -p $(DPU_SPARE_BUILD)/reports
	CHECK_DEF=$(DPU_SPARE_BUILD)/3_place.def CHECK_SETUP=flow/dpu_spare/setup.tcl $(PNR_RUN) scripts/check_floorplan_compact.tcl \
	    > $(DPU_SPARE_BUILD)/reports/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|note|check_floorplan|Error)' $(DPU_SPARE_BUILD)/reports/check_floorplan.log; exit $$status

check-floorplan-dpu_cluster_spare: $(DPU_CLUSTER_SPARE_BUILD)/floorplan.odb
	@mkdir -p $(DPU_CLUSTER_SPARE_BUILD)/reports
	CHECK_DEF=$(DPU_CLUSTER_SPARE_BUILD)/floorplan.def CHECK_BUMPS=$(DPU_CLUSTER_SPARE_BUILD)/bumps.csv \
	    CHECK_LEF=$(DPU_CLUSTER_SPARE_VIEWS)/dpu.lef $(PNR_RUN) scripts/check_floorplan_cluster_compact.tcl \
	    > $(DPU_CLUSTER_SPARE_BUILD)/reports/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|note|check_floorplan|Error)' $(DPU_CLUSTER_SPARE_BUILD)/reports/check_floorplan.log; exit $$status

# Hand-off of release 1.4 beside the earlier releases: the spare layouts, views and sign-off results
# at both levels under the module names dpu and dpu_cluster, each level's list of spare cells and its
# scan chain descriptions, which list the spare flops by chain.
# The partition's stages are the compact outline's scripts run by its own stage script. A trial goes
# to another folder through SPARE_HANDOFF, because the HANDOFF_DIR below overrides one given on the
# command line.
SPARE_HANDOFF ?= build/handoff-1.4
ifeq ($(SPARE_HANDOFF),build/handoff)
$(error SPARE_HANDOFF: build/handoff holds release 1.0)
endif

.PHONY: handoff-spare
handoff-spare:
	$(MAKE) handoff HANDOFF_DIR=$(SPARE_HANDOFF) HANDOFF_DPU=$(SPARE_DPU) HANDOFF_CLUSTER=$(SPARE_CLUSTER) \
	    HANDOFF_SIGNOFF_dpu=$(SPARE_SIGNOFF) HANDOFF_SIGNOFF_dpu_cluster=$(SPARE_CLUSTER_SIGNOFF) \
	    HANDOFF_CONFIG_dpu=signoff/dpu_spare.toml HANDOFF_CONFIG_dpu_cluster=signoff/dpu_cluster_spare.toml \
	    HANDOFF_CONSTRAINTS_dpu=$(SPARE_CONSTRAINTS) HANDOFF_CONSTRAINTS_dpu_cluster=$(SPARE_CLUSTER_CONSTRAINTS) \
	    HANDOFF_STAGE_dpu="final stage (flow/dpu_compact/finish.tcl run by flow/dpu_spare/stage.tcl)" \
	    HANDOFF_STAGE_dpu_cluster="final stage (flow/dpu_cluster_compact/finish.tcl)" \
	    HANDOFF_VIEWS_SCRIPT="flow/dpu_compact/views.tcl run by flow/dpu_spare/stage.tcl" \
	    HANDOFF_TOP_VIEWS_SCRIPT=flow/dpu_cluster_compact/views.tcl HANDOFF_SPARE_LEVELS="dpu dpu_cluster" \
	    HANDOFF_SCAN_LEVELS="dpu dpu_cluster" HANDOFF_SCAN_DIR=$(SPARE_SCAN_CHAINS_BUILD)/scan \
	    HANDOFF_NOTE="release 1.4: the compact outline with spare cells, clk at 1.25 ns"

ifeq ($(HANDOFF_DIR),build/handoff)
handoff: handoff-spare
endif

# Spare groups and distances
-include scripts/spare_check.mk
