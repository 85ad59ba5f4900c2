# Scan chain descriptions of both levels, traced on their final layouts

SCAN_CHAINS_BUILD ?= build/scan_chains
SCAN_CHAINS_OUT ?= doc/scan
SCAN_CHAINS = python3 scripts/scan_chains/chains.py

# Layouts and views
SCAN_CHAINS_DPU_DEF ?= build/dpu/6_final.def
SCAN_CHAINS_DPU_CLUSTER_DEF ?= build/dpu_cluster/6_final.def
SCAN_CHAINS_DPU_LEF ?= build/dpu/dpu.lef
SCAN_CHAINS_KIT := $(FLOW_HOME)/platforms/asap7/lef
SCAN_CHAINS_CELL_LEFS := $(foreach flavour,L R SL,$(SCAN_CHAINS_KIT)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SCAN_CHAINS_DPU_LEFS := $(SCAN_CHAINS_CELL_LEFS) $(SCAN_CHAINS_KIT)/fakeram_256x128.lef \
    $(SCAN_CHAINS_KIT)/fakeregfile_128x64.lef
SCAN_CHAINS_DPU_CLUSTER_LEFS := $(SCAN_CHAINS_CELL_LEFS) $(SCAN_CHAINS_DPU_LEF)

# The top's chains pass through the partitions, so the partition's description comes first
.PHONY: scan-chains scan-chains-dpu scan-chains-dpu_cluster
scan-chains-dpu:
	$(SCAN_CHAINS) --def $(SCAN_CHAINS_DPU_DEF) --lef $(SCAN_CHAINS_DPU_LEFS) --out $(SCAN_CHAINS_OUT)/dpu

scan-chains-dpu_cluster: scan-chains-dpu
	$(SCAN_CHAINS) --def $(SCAN_CHAINS_DPU_CLUSTER_DEF) --lef $(SCAN_CHAINS_DPU_CLUSTER_LEFS) \
	    --partition dpu=$(SCAN_CHAINS_OUT)/dpu_chains.tsv --out $(SCAN_CHAINS_OUT)/dpu_cluster

scan-chains: scan-chains-dpu_cluster

# Bad input
# A copy of the partition's layout with one SI pin cut from its net must stop the trace, with the
# message that names the broken chain, so that a failure for another reason does not count.
SCAN_CHAINS_BAD_MESSAGE := chain [0-9]+ cannot be traced: net .* reaches no scan input

.PHONY: scan-chains-bad
scan-chains-bad:
	@mkdir -p $(SCAN_CHAINS_BUILD)/bad
	tests/cases/scan_chains_cut_si.sh $(SCAN_CHAINS_DPU_DEF) $(SCAN_CHAINS_BUILD)/bad/dpu_cut_si.def
	@if $(SCAN_CHAINS) --def $(SCAN_CHAINS_BUILD)/bad/dpu_cut_si.def --lef $(SCAN_CHAINS_DPU_LEFS) \
	        --out $(SCAN_CHAINS_BUILD)/bad/dpu > $(SCAN_CHAINS_BUILD)/bad/cut_si.log 2>&1; then \
	    echo "scan-chains-bad: the generator passed on a cut chain ($(SCAN_CHAINS_BUILD)/bad/cut_si.log)"; exit 1; \
	elif ! grep -qE '$(SCAN_CHAINS_BAD_MESSAGE)' $(SCAN_CHAINS_BUILD)/bad/cut_si.log; then \
	    cat $(SCAN_CHAINS_BUILD)/bad/cut_si.log; \
	    echo "scan-chains-bad: the generator failed, but not on the cut chain"; exit 1; \
	else \
	    cat $(SCAN_CHAINS_BUILD)/bad/cut_si.log; echo "scan-chains-bad: failed as it must"; \
	fi
