# The own scripts, floorplan and spare checks and hand-off of ECO 2: its layouts, views and sign-off
# results with the compact outline's constraints, each script writing into folders of its own

ECO2_DPU ?= build/dpu_eco2
ECO2_CLUSTER ?= build/dpu_cluster_eco2
ECO2_SIGNOFF ?= build/signoff/dpu_eco2
ECO2_CLUSTER_SIGNOFF ?= build/signoff/dpu_cluster_eco2
ECO2_CONSTRAINTS ?= constraints/dpu_compact
ECO2_CLUSTER_CONSTRAINTS ?= constraints/dpu_cluster_compact
ECO2_CHECKS_BUILD ?= build/checks-eco2
ECO2_TARGETS_BUILD ?= build/targets-eco2
ECO2_SCAN_CHAINS_BUILD ?= build/scan_chains-eco2

# The ECO's levels keep the compact outline's die and bumps, and so its static drop shares.
ECO2_IR_SPLIT := $(COMPACT_IR_SPLIT)

# The memory BIST check also resets rst_n while the TAP captures a failed run's status, after a fault
# in the first and last macro of the chain and in one between
ECO2_BIST_RESET_RUNS := 0:0,5:3,4:11

ECO2_SCRIPT_VARS := CHECKS_BUILD=$(ECO2_CHECKS_BUILD) CHECKS_DPU_NETLIST=$(ECO2_DPU)/6_final.v \
    CHECKS_CLUSTER_NETLIST=$(ECO2_CLUSTER)/6_final.v \
    TARGETS_BUILD=$(ECO2_TARGETS_BUILD) TARGETS_DPU_DEF=$(ECO2_DPU)/6_final.def TARGETS_DPU_DB=$(ECO2_DPU)/6_final.odb \
    TARGETS_DPU_NETLIST=$(ECO2_DPU)/6_final.v TARGETS_DPU_LIB_SLOW=$(ECO2_DPU)/dpu_slow.lib \
    TARGETS_DPU_LIB_FAST=$(ECO2_DPU)/dpu_fast.lib TARGETS_DPU_CLUSTER_DEF=$(ECO2_CLUSTER)/6_final.def \
    TARGETS_DPU_CLUSTER_DB=$(ECO2_CLUSTER)/6_final.odb TARGETS_DPU_CLUSTER_NETLIST=$(ECO2_CLUSTER)/6_final.v \
    TARGETS_DPU_REPORT=$(ECO2_SIGNOFF)/report.json TARGETS_DPU_CLUSTER_REPORT=$(ECO2_CLUSTER_SIGNOFF)/report.json \
    TARGETS_DPU_POWER=$(ECO2_SIGNOFF)/power/instances.tsv \
    TARGETS_DPU_CLUSTER_POWER=$(ECO2_CLUSTER_SIGNOFF)/power/instances.tsv \
    TARGETS_DPU_SPEF_SLOW=$(ECO2_SIGNOFF)/parasitics/SS.spef TARGETS_DPU_SPEF_FAST=$(ECO2_SIGNOFF)/parasitics/FF.spef \
    TARGETS_DPU_SPEF_TYPICAL=$(ECO2_SIGNOFF)/parasitics/TT.spef \
    TARGETS_DPU_CLUSTER_SPEF_SLOW=$(ECO2_CLUSTER_SIGNOFF)/parasitics/SS.spef \
    TARGETS_DPU_CLUSTER_SPEF_FAST=$(ECO2_CLUSTER_SIGNOFF)/parasitics/FF.spef \
    TARGETS_DPU_CLUSTER_SPEF_TYPICAL=$(ECO2_CLUSTER_SIGNOFF)/parasitics/TT.spef \
    TARGETS_DPU_CONSTRAINTS=$(ECO2_CONSTRAINTS) TARGETS_DPU_CLUSTER_CONSTRAINTS=$(ECO2_CLUSTER_CONSTRAINTS) \
    TARGETS_DPU_START_UTILIZATION= TARGETS_IR_SPLIT="$(ECO2_IR_SPLIT)" \
    SCAN_CHAINS_BUILD=$(ECO2_SCAN_CHAINS_BUILD) SCAN_CHAINS_OUT=$(ECO2_SCAN_CHAINS_BUILD)/scan \
    SCAN_CHAINS_DPU_DEF=$(ECO2_DPU)/6_final.def SCAN_CHAINS_DPU_CLUSTER_DEF=$(ECO2_CLUSTER)/6_final.def \
    SCAN_CHAINS_DPU_LEF=$(ECO2_DPU)/dpu.lef BIST_RESET_RUNS=$(ECO2_BIST_RESET_RUNS)

# The chains are traced again from the ECO's layouts; the descriptions stay in the build folder.
ECO2_SCRIPTS := $(addprefix eco2-,$(SIGNOFF_SCRIPTS))
.PHONY: $(ECO2_SCRIPTS)
$(ECO2_SCRIPTS): eco2-%:
	$(MAKE) $* $(ECO2_SCRIPT_VARS)

.PHONY: eco2-flat-ports eco2-bad-flat-ports
eco2-flat-ports:
	$(MAKE) flat-ports $(ECO2_SCRIPT_VARS)

eco2-bad-flat-ports:
	$(MAKE) bad-flat-ports $(ECO2_SCRIPT_VARS)

# Hand-off of release 1.5 beside the earlier releases: the ECO's layouts, views and sign-off results
# at both levels under the module names dpu and dpu_cluster, each level's list of spare cells and its
# scan chain descriptions. A trial goes to another folder through ECO2_HANDOFF, because the
# HANDOFF_DIR below overrides one given on the command line.
ECO2_HANDOFF ?= build/handoff-1.5
ifeq ($(ECO2_HANDOFF),build/handoff)
$(error ECO2_HANDOFF: build/handoff holds release 1.0)
endif

.PHONY: handoff-eco2
handoff-eco2:
	$(MAKE) handoff HANDOFF_DIR=$(ECO2_HANDOFF) HANDOFF_DPU=$(ECO2_DPU) HANDOFF_CLUSTER=$(ECO2_CLUSTER) \
	    HANDOFF_SIGNOFF_dpu=$(ECO2_SIGNOFF) HANDOFF_SIGNOFF_dpu_cluster=$(ECO2_CLUSTER_SIGNOFF) \
	    HANDOFF_CONFIG_dpu=signoff/dpu_eco2.toml HANDOFF_CONFIG_dpu_cluster=signoff/dpu_cluster_eco2.toml \
	    HANDOFF_CONSTRAINTS_dpu=$(ECO2_CONSTRAINTS) HANDOFF_CONSTRAINTS_dpu_cluster=$(ECO2_CLUSTER_CONSTRAINTS) \
	    HANDOFF_STAGE_dpu="final stage (flow/dpu_compact/finish.tcl run by flow/dpu_eco2/stage.tcl)" \
	    HANDOFF_STAGE_dpu_cluster="final stage (flow/dpu_cluster_compact/finish.tcl)" \
	    HANDOFF_VIEWS_SCRIPT="flow/dpu_compact/views.tcl run by flow/dpu_eco2/views.tcl with the timing hook tools/view_timing.tcl" \
	    HANDOFF_TOP_VIEWS_SCRIPT=flow/dpu_cluster_compact/views.tcl HANDOFF_SPARE_LEVELS="dpu dpu_cluster" \
	    HANDOFF_SCAN_LEVELS="dpu dpu_cluster" HANDOFF_SCAN_DIR=$(ECO2_SCAN_CHAINS_BUILD)/scan \
	    HANDOFF_NOTE="release 1.5: release 1.4 with ECO 2, laid out again, clk at 1.25 ns"

ifeq ($(HANDOFF_DIR),build/handoff)
handoff: handoff-eco2
endif

# Floorplan checks with the compact figures
.PHONY: check-floorplan-dpu_eco2 check-floorplan-dpu_cluster_eco2
check-floorplan-dpu_eco2: $(DPU_ECO2_BUILD)/3_place.odb
	@mkdir -p $(DPU_ECO2_BUILD)/reports
	CHECK_DEF=$(DPU_ECO2_BUILD)/3_place.def CHECK_SETUP=flow/dpu_eco2/setup.tcl $(PNR_RUN) scripts/check_floorplan_compact.tcl \
	    > $(DPU_ECO2_BUILD)/reports/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|note|check_floorplan|Error)' $(DPU_ECO2_BUILD)/reports/check_floorplan.log; exit $$status

check-floorplan-dpu_cluster_eco2: $(DPU_CLUSTER_ECO2_BUILD)/floorplan.odb
	@mkdir -p $(DPU_CLUSTER_ECO2_BUILD)/reports
	CHECK_DEF=$(DPU_CLUSTER_ECO2_BUILD)/floorplan.def CHECK_BUMPS=$(DPU_CLUSTER_ECO2_BUILD)/bumps.csv \
	    CHECK_LEF=$(DPU_CLUSTER_ECO2_VIEWS)/dpu.lef $(PNR_RUN) scripts/check_floorplan_cluster_compact.tcl \
	    > $(DPU_CLUSTER_ECO2_BUILD)/reports/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|note|check_floorplan|Error)' $(DPU_CLUSTER_ECO2_BUILD)/reports/check_floorplan.log; exit $$status

# Spare groups and distances on the ECO's layouts, which keep 1.4's sites
ECO2_SPARE_CHECK_VARS := SPARE_CHECK_BUILD=build/spare_check-eco2 SPARE_CHECK_DPU_DEF=$(ECO2_DPU)/6_final.def \
    SPARE_CHECK_DPU_CLUSTER_DEF=$(ECO2_CLUSTER)/6_final.def SPARE_CHECK_DPU_LEF=$(ECO2_DPU)/dpu.lef

.PHONY: eco2-spare-check-dpu eco2-spare-check-dpu_cluster
eco2-spare-check-dpu eco2-spare-check-dpu_cluster: eco2-%:
	$(MAKE) $* $(ECO2_SPARE_CHECK_VARS)

# The capture cut by rst_n on release 1.4's netlists, which carry the defect that ECO 2 mends: the check
# must fail there on a capture that reads as a pass
.PHONY: eco2-bist-reset-bad-input
eco2-bist-reset-bad-input: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_BAD)
	$(call checks_must_fail,bist-reset-release-1.4,reads as a pass,\
	    BIST_FAULT_RUNS=none BIST_RESET_RUNS=5:3 scripts/bist_sim/run.sh $(CHECKS_BAD)/bist_reset \
	    build/dpu_spare/6_final.v build/dpu_cluster_spare/6_final.v)
