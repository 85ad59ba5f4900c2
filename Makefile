# Swamphen-DPU build: synthesis and layout of the partition and the cluster top.
# The tools and their options are in tools/tools.mk.

.DELETE_ON_ERROR:

include tools/tools.mk
include flow/dpu.mk
-include flow/dpu_cluster.mk

.PHONY: model
model:
	$(MAKE) -C models

.PHONY: FORCE
FORCE:

# Equivalence of the placed partition's netlist with its RTL
.PHONY: equiv-dpu
equiv-dpu: $(DPU_BUILD)/3_place.odb
	tools/equiv.sh dpu $(DPU_BUILD)/3_place.v "$(DPU_RTL)" $(DPU_SYNTH)/stages

# The top's constraints and ports before layout, on its synthesized netlist
.PHONY: early-dpu_cluster
early-dpu_cluster: $(DPU_CLUSTER_SYNTH)/dpu_cluster.v
	signoff run signoff/dpu_cluster.toml --early $(DPU_CLUSTER_SYNTH)/dpu_cluster.v

# Own checks and target measurements
-include scripts/checks.mk
-include scripts/targets.mk

# Every landing: the test command of the README
.PHONY: ci
ci:
	scripts/ci.sh
