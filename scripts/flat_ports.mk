# Flat timing of the cluster's DRAM and host ports against the top's sign-off run, in func

TARGETS_FLAT_PORTS_BOUND ?= 5
TARGETS_TOP_TIMING = $(dir $(TARGETS_DPU_CLUSTER_REPORT))timing/func
TARGETS_FLAT_PORTS = python3 scripts/targets/flat_ports.py --tool "$(TARGETS_STA)" --threads $(TARGETS_THREADS) \
    --top-netlist $(TARGETS_DPU_CLUSTER_NETLIST) --partition-netlist $(TARGETS_DPU_NETLIST) \
    --top-spef "$(TARGETS_DPU_CLUSTER_SPEF_SLOW)" "$(TARGETS_DPU_CLUSTER_SPEF_FAST)" \
    --partition-spef "$(TARGETS_DPU_SPEF_SLOW)" "$(TARGETS_DPU_SPEF_FAST)" \
    --sdc $(TARGETS_DPU_CLUSTER_CONSTRAINTS)/func.sdc --bound $(TARGETS_FLAT_PORTS_BOUND)

flat-ports:
	$(call target_run,$@,$(TARGETS_FLAT_PORTS) --top-setup $(TARGETS_TOP_TIMING)/SS/sta.tsv \
	    --top-hold $(TARGETS_TOP_TIMING)/FF/sta.tsv --logs $(TARGETS_BUILD)/$@)

# The top's setup table without the rows of one DRAM input: the port must be reported missing
TARGETS_FLAT_PORTS_DROPPED ?= dram0_rd_data[11]

bad-flat-ports:
	@mkdir -p $(TARGETS_BAD)
	tests/cases/flat_ports_drop_port.py '$(TARGETS_FLAT_PORTS_DROPPED)' $(TARGETS_TOP_TIMING)/SS/sta.tsv \
	    $(TARGETS_BAD)/flat_ports_SS.tsv
	$(call target_must_fail,flat-ports,flat_ports_found/setup/top,$(TARGETS_FLAT_PORTS) \
	    --top-setup $(TARGETS_BAD)/flat_ports_SS.tsv --top-hold $(TARGETS_TOP_TIMING)/FF/sta.tsv \
	    --logs $(TARGETS_BAD)/flat-ports)

.PHONY: flat-ports bad-flat-ports
