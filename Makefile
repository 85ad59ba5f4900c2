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
