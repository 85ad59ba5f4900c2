# The own scripts on the 900 MHz grade: its layouts, views, sign-off results and constraints, each
# script writing into folders of its own

G900_DPU ?= build/dpu_900
G900_CLUSTER ?= build/dpu_cluster_900
G900_SIGNOFF ?= build/signoff/dpu_900
G900_CLUSTER_SIGNOFF ?= build/signoff/dpu_cluster_900
G900_CONSTRAINTS ?= constraints/dpu_900
G900_CLUSTER_CONSTRAINTS ?= constraints/dpu_cluster_900
G900_CHECKS_BUILD ?= build/checks-900
G900_TARGETS_BUILD ?= build/targets-900
G900_SCAN_CHAINS_BUILD ?= build/scan_chains-900

# clk period in ns for the BIST and TAP benches, in ps for the idle bench
G900_CLK_PERIOD := 1.111
G900_CLK_PERIOD_PS := 1111

# Static drop shares at 1.25 times full load, in percent. At the workload run they are 0.4% and 2.0%.
G900_IR_SPLIT := --partition-share 0.5 --top-share 2.5

# The grade's floorplan keeps the 1.0 die, so its utilization is the flow's result and not a planned figure.
G900_SCRIPT_VARS := CHECKS_BUILD=$(G900_CHECKS_BUILD) CHECKS_DPU_NETLIST=$(G900_DPU)/6_final.v \
    CHECKS_CLUSTER_NETLIST=$(G900_CLUSTER)/6_final.v CHECKS_CLK_PERIOD=$(G900_CLK_PERIOD) \
    TARGETS_BUILD=$(G900_TARGETS_BUILD) TARGETS_DPU_DEF=$(G900_DPU)/6_final.def TARGETS_DPU_DB=$(G900_DPU)/6_final.odb \
    TARGETS_DPU_NETLIST=$(G900_DPU)/6_final.v TARGETS_DPU_LIB_SLOW=$(G900_DPU)/dpu_slow.lib \
    TARGETS_DPU_LIB_FAST=$(G900_DPU)/dpu_fast.lib TARGETS_DPU_CLUSTER_DEF=$(G900_CLUSTER)/6_final.def \
    TARGETS_DPU_CLUSTER_DB=$(G900_CLUSTER)/6_final.odb TARGETS_DPU_CLUSTER_NETLIST=$(G900_CLUSTER)/6_final.v \
    TARGETS_DPU_REPORT=$(G900_SIGNOFF)/report.json TARGETS_DPU_CLUSTER_REPORT=$(G900_CLUSTER_SIGNOFF)/report.json \
    TARGETS_DPU_POWER=$(G900_SIGNOFF)/power/instances.tsv \
    TARGETS_DPU_CLUSTER_POWER=$(G900_CLUSTER_SIGNOFF)/power/instances.tsv \
    TARGETS_DPU_SPEF_SLOW=$(G900_SIGNOFF)/parasitics/SS.spef TARGETS_DPU_SPEF_FAST=$(G900_SIGNOFF)/parasitics/FF.spef \
    TARGETS_DPU_SPEF_TYPICAL=$(G900_SIGNOFF)/parasitics/TT.spef \
    TARGETS_DPU_CLUSTER_SPEF_SLOW=$(G900_CLUSTER_SIGNOFF)/parasitics/SS.spef \
    TARGETS_DPU_CLUSTER_SPEF_FAST=$(G900_CLUSTER_SIGNOFF)/parasitics/FF.spef \
    TARGETS_DPU_CLUSTER_SPEF_TYPICAL=$(G900_CLUSTER_SIGNOFF)/parasitics/TT.spef \
    TARGETS_DPU_CONSTRAINTS=$(G900_CONSTRAINTS) TARGETS_DPU_CLUSTER_CONSTRAINTS=$(G900_CLUSTER_CONSTRAINTS) \
    TARGETS_DPU_START_UTILIZATION= TARGETS_IDLE_CLOCK=$(G900_CLK_PERIOD_PS) TARGETS_IR_SPLIT="$(G900_IR_SPLIT)" \
    SCAN_CHAINS_BUILD=$(G900_SCAN_CHAINS_BUILD) SCAN_CHAINS_OUT=$(G900_SCAN_CHAINS_BUILD)/scan \
    SCAN_CHAINS_DPU_DEF=$(G900_DPU)/6_final.def SCAN_CHAINS_DPU_CLUSTER_DEF=$(G900_CLUSTER)/6_final.def \
    SCAN_CHAINS_DPU_LEF=$(G900_DPU)/dpu.lef

# The grade is placed again, so its scan chains are new and are written into the build folder alone,
# with no comparison against the committed descriptions.
G900_SCRIPTS := $(addprefix g900-,$(SIGNOFF_SCRIPTS))
.PHONY: $(G900_SCRIPTS)
$(G900_SCRIPTS): g900-%:
	$(MAKE) $* $(G900_SCRIPT_VARS)

# Hand-off of release 1.2 beside 1.0's and 1.1's: the grade's layouts, views and sign-off results at
# both levels, whose files keep the module names dpu and dpu_cluster. The top's views are written
# with the grade's constraints. A trial goes to another folder through G900_HANDOFF, because the
# HANDOFF_DIR below overrides one given on the command line.
G900_HANDOFF ?= build/handoff-1.2
ifeq ($(G900_HANDOFF),build/handoff)
$(error G900_HANDOFF: build/handoff holds release 1.0)
endif

.PHONY: handoff-900
handoff-900:
	$(MAKE) handoff HANDOFF_DIR=$(G900_HANDOFF) HANDOFF_DPU=$(G900_DPU) HANDOFF_CLUSTER=$(G900_CLUSTER) \
	    HANDOFF_SIGNOFF_dpu=$(G900_SIGNOFF) HANDOFF_SIGNOFF_dpu_cluster=$(G900_CLUSTER_SIGNOFF) \
	    HANDOFF_CONFIG_dpu=signoff/dpu_900.toml HANDOFF_CONFIG_dpu_cluster=signoff/dpu_cluster_900.toml \
	    HANDOFF_CONSTRAINTS_dpu=$(G900_CONSTRAINTS) HANDOFF_CONSTRAINTS_dpu_cluster=$(G900_CLUSTER_CONSTRAINTS) \
	    HANDOFF_STAGE_dpu="final stage (flow/dpu_900/finish.tcl)" \
	    HANDOFF_STAGE_dpu_cluster="final stage (flow/dpu_cluster_900/finish.tcl)" \
	    HANDOFF_VIEWS_SCRIPT=flow/dpu_900/views.tcl HANDOFF_TOP_VIEWS_SCRIPT=flow/dpu_cluster_900/views.tcl \
	    HANDOFF_NOTE="release 1.2: the 900 MHz grade, clk at 1.111 ns"

ifeq ($(HANDOFF_DIR),build/handoff)
handoff: handoff-900
endif
