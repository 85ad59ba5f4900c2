# The own scripts on the compact outline: its layouts, views, sign-off results and constraints, each
# script writing into folders of its own

COMPACT_DPU ?= build/dpu_compact
COMPACT_CLUSTER ?= build/dpu_cluster_compact
COMPACT_SIGNOFF ?= build/signoff/dpu_compact
COMPACT_CLUSTER_SIGNOFF ?= build/signoff/dpu_cluster_compact
COMPACT_CONSTRAINTS ?= constraints/dpu_compact
COMPACT_CLUSTER_CONSTRAINTS ?= constraints/dpu_cluster_compact
COMPACT_CHECKS_BUILD ?= build/checks-compact
COMPACT_TARGETS_BUILD ?= build/targets-compact
COMPACT_SCAN_CHAINS_BUILD ?= build/scan_chains-compact

# Static drop shares at 1.25 times full load, in percent. The compact cluster draws the same current
# from fewer bumps, so the top takes 2.5% and the partition 0.5%; at the workload run the bars are
# 0.4% and 2.0%.
COMPACT_IR_SPLIT := --partition-share 0.5 --top-share 2.5

# clk runs at 1.25 ns, the benches' own period. The compact die is sized from its macro arrangement, so
# its utilization is held by the compact floorplan check and not by a planned start figure.
COMPACT_SCRIPT_VARS := CHECKS_BUILD=$(COMPACT_CHECKS_BUILD) CHECKS_DPU_NETLIST=$(COMPACT_DPU)/6_final.v \
    CHECKS_CLUSTER_NETLIST=$(COMPACT_CLUSTER)/6_final.v \
    TARGETS_BUILD=$(COMPACT_TARGETS_BUILD) TARGETS_DPU_DEF=$(COMPACT_DPU)/6_final.def TARGETS_DPU_DB=$(COMPACT_DPU)/6_final.odb \
    TARGETS_DPU_NETLIST=$(COMPACT_DPU)/6_final.v TARGETS_DPU_LIB_SLOW=$(COMPACT_DPU)/dpu_slow.lib \
    TARGETS_DPU_LIB_FAST=$(COMPACT_DPU)/dpu_fast.lib TARGETS_DPU_CLUSTER_DEF=$(COMPACT_CLUSTER)/6_final.def \
    TARGETS_DPU_CLUSTER_DB=$(COMPACT_CLUSTER)/6_final.odb TARGETS_DPU_CLUSTER_NETLIST=$(COMPACT_CLUSTER)/6_final.v \
    TARGETS_DPU_REPORT=$(COMPACT_SIGNOFF)/report.json TARGETS_DPU_CLUSTER_REPORT=$(COMPACT_CLUSTER_SIGNOFF)/report.json \
    TARGETS_DPU_POWER=$(COMPACT_SIGNOFF)/power/instances.tsv \
    TARGETS_DPU_CLUSTER_POWER=$(COMPACT_CLUSTER_SIGNOFF)/power/instances.tsv \
    TARGETS_DPU_SPEF_SLOW=$(COMPACT_SIGNOFF)/parasitics/SS.spef TARGETS_DPU_SPEF_FAST=$(COMPACT_SIGNOFF)/parasitics/FF.spef \
    TARGETS_DPU_SPEF_TYPICAL=$(COMPACT_SIGNOFF)/parasitics/TT.spef \
    TARGETS_DPU_CLUSTER_SPEF_SLOW=$(COMPACT_CLUSTER_SIGNOFF)/parasitics/SS.spef \
    TARGETS_DPU_CLUSTER_SPEF_FAST=$(COMPACT_CLUSTER_SIGNOFF)/parasitics/FF.spef \
    TARGETS_DPU_CLUSTER_SPEF_TYPICAL=$(COMPACT_CLUSTER_SIGNOFF)/parasitics/TT.spef \
    TARGETS_DPU_CONSTRAINTS=$(COMPACT_CONSTRAINTS) TARGETS_DPU_CLUSTER_CONSTRAINTS=$(COMPACT_CLUSTER_CONSTRAINTS) \
    TARGETS_DPU_START_UTILIZATION= TARGETS_IR_SPLIT="$(COMPACT_IR_SPLIT)" \
    SCAN_CHAINS_BUILD=$(COMPACT_SCAN_CHAINS_BUILD) SCAN_CHAINS_OUT=$(COMPACT_SCAN_CHAINS_BUILD)/scan \
    SCAN_CHAINS_DPU_DEF=$(COMPACT_DPU)/6_final.def SCAN_CHAINS_DPU_CLUSTER_DEF=$(COMPACT_CLUSTER)/6_final.def \
    SCAN_CHAINS_DPU_LEF=$(COMPACT_DPU)/dpu.lef

# The compact partition and top are placed again, so their scan chains are new and are written into the build folder alone,
# with no comparison against the committed descriptions.
COMPACT_SCRIPTS := $(addprefix compact-,$(SIGNOFF_SCRIPTS))
.PHONY: $(COMPACT_SCRIPTS)
$(COMPACT_SCRIPTS): compact-%:
	$(MAKE) $* $(COMPACT_SCRIPT_VARS)

# Flat timing against the top's sign-off run on every DRAM and host port: the partition's views are
# written from the sign-off extraction, so the two must agree within a few picoseconds.
.PHONY: compact-flat-ports compact-bad-flat-ports
compact-flat-ports:
	$(MAKE) flat-ports $(COMPACT_SCRIPT_VARS)

compact-bad-flat-ports:
	$(MAKE) bad-flat-ports $(COMPACT_SCRIPT_VARS)

# Hand-off of release 1.3 beside the earlier releases: the compact layouts, views and sign-off results
# at both levels, whose files keep the module names dpu and dpu_cluster. The top's views are written
# with the compact constraints. A trial goes to another folder through COMPACT_HANDOFF, because the
# HANDOFF_DIR below overrides one given on the command line.
COMPACT_HANDOFF ?= build/handoff-1.3
ifeq ($(COMPACT_HANDOFF),build/handoff)
$(error COMPACT_HANDOFF: build/handoff holds release 1.0)
endif

.PHONY: handoff-compact
handoff-compact:
	$(MAKE) handoff HANDOFF_DIR=$(COMPACT_HANDOFF) HANDOFF_DPU=$(COMPACT_DPU) HANDOFF_CLUSTER=$(COMPACT_CLUSTER) \
	    HANDOFF_SIGNOFF_dpu=$(COMPACT_SIGNOFF) HANDOFF_SIGNOFF_dpu_cluster=$(COMPACT_CLUSTER_SIGNOFF) \
	    HANDOFF_CONFIG_dpu=signoff/dpu_compact.toml HANDOFF_CONFIG_dpu_cluster=signoff/dpu_cluster_compact.toml \
	    HANDOFF_CONSTRAINTS_dpu=$(COMPACT_CONSTRAINTS) HANDOFF_CONSTRAINTS_dpu_cluster=$(COMPACT_CLUSTER_CONSTRAINTS) \
	    HANDOFF_STAGE_dpu="final stage (flow/dpu_compact/finish.tcl)" \
	    HANDOFF_STAGE_dpu_cluster="final stage (flow/dpu_cluster_compact/finish.tcl)" \
	    HANDOFF_VIEWS_SCRIPT=flow/dpu_compact/views.tcl HANDOFF_TOP_VIEWS_SCRIPT=flow/dpu_cluster_compact/views.tcl \
	    HANDOFF_NOTE="release 1.3: the compact outline, clk at 1.25 ns"

ifeq ($(HANDOFF_DIR),build/handoff)
handoff: handoff-compact
endif
