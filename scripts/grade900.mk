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
