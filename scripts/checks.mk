# Simulation checks on netlists: scan shift, four-state reset and memory BIST from the TAP

CHECKS_BUILD := build/checks
CHECKS_THREADS := 4
CHECKS_TIMEOUT ?= 1800

# Netlists
# The final netlists of both levels, with every chain stitched. The cluster checks run the partition's
# netlist in every DPU under the top's.
CHECKS_DPU_NETLIST ?= build/dpu/6_final.v
CHECKS_CLUSTER_NETLIST ?= build/dpu_cluster/6_final.v
SCAN_DPU_NETLIST ?= $(CHECKS_DPU_NETLIST)
SCAN_CLUSTER_NETLIST ?= $(CHECKS_CLUSTER_NETLIST)
RESET_DPU_NETLIST ?= $(CHECKS_DPU_NETLIST)
RESET_CLUSTER_NETLIST ?= $(CHECKS_CLUSTER_NETLIST)
BIST_DPU_NETLIST ?= $(CHECKS_DPU_NETLIST)
BIST_CLUSTER_NETLIST ?= $(CHECKS_CLUSTER_NETLIST)

# With required the cluster scan check fails when the top's segments are not stitched, with report it
# only says so (for the synthesized top).
SCAN_TOP_SEGMENT ?= required

# Cell models
# The kit's models name only the RVT flavour, so the LVT and SLVT ones are renamed copies. The kit's dff.v
# is left out because it defines the DFFHQN cells a second time.
CHECKS_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_KIT_FILES := $(addprefix $(CHECKS_KIT_CELLS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CHECKS_CELLS := $(CHECKS_BUILD)/cells/cells.f

$(CHECKS_CELLS): $(CHECKS_KIT_FILES)
	@mkdir -p $(@D)
	@for file in $(CHECKS_KIT_FILES); do \
	    for flavour in L SL; do \
	        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(@D)/$${flavour}_$$(basename $$file) || exit 1; \
	    done; \
	done
	@{ printf '%s\n' $(CHECKS_KIT_FILES); for flavour in L SL; do \
	    for file in $(CHECKS_KIT_FILES); do echo $(CURDIR)/$(@D)/$${flavour}_$$(basename $$file); done; done; } > $@

CHECKS_ENV = CHECKS_CELLS=$(CURDIR)/$(CHECKS_CELLS) SIM="$(SIM)" SIM_THREADS=$(CHECKS_THREADS) \
    CHECKS_TIMEOUT=$(CHECKS_TIMEOUT)

# Clock period of the BIST and TAP benches
# The benches run clk at 1.25 ns. A period in ns here runs copies of them with that one line changed.
# Each run script finds its bench, the macro models and the simulator wrapper from its own place, so
# the copies sit in a folder that links the rest of the tree.
CHECKS_CLK_PERIOD ?=
CHECKS_BENCHES := $(if $(CHECKS_CLK_PERIOD),$(CHECKS_BUILD)/benches/)
CHECKS_BENCH_COPIES := $(CHECKS_BUILD)/benches/scripts/bist_sim/bist_sim_tb.sv \
    $(CHECKS_BUILD)/benches/scripts/tap_sim/tap_sim_tb.sv

$(CHECKS_BENCH_COPIES): $(CHECKS_BUILD)/benches/%: % FORCE
	@mkdir -p $(@D)
	@for folder in tools tests tb scripts/scan_shift; do ln -sfn $(CURDIR)/$$folder $(CHECKS_BUILD)/benches/$$folder; done
	@ln -sfn $(CURDIR)/$(<D)/run.sh $(@D)/run.sh
	@sed -E 's/^(  localparam real CLK_PERIOD = )[0-9.]+;/\1$(CHECKS_CLK_PERIOD);/' $< > $@
	@grep -q '^  localparam real CLK_PERIOD = $(CHECKS_CLK_PERIOD);' $@ || \
	    { rm -f $@; echo "$<: no clk period to set"; exit 1; }
	@echo "$(@F): clk at $(CHECKS_CLK_PERIOD) ns ($@)"

# Scan shift
.PHONY: scan-shift-dpu scan-shift-dpu_cluster
scan-shift-dpu: $(CHECKS_CELLS)
	$(CHECKS_ENV) scripts/scan_shift/run.sh dpu $(CHECKS_BUILD)/scan_shift/dpu $(SCAN_DPU_NETLIST)

scan-shift-dpu_cluster: $(CHECKS_CELLS)
	$(CHECKS_ENV) SCAN_TOP_SEGMENT=$(SCAN_TOP_SEGMENT) scripts/scan_shift/run.sh dpu_cluster \
	    $(CHECKS_BUILD)/scan_shift/dpu_cluster $(SCAN_DPU_NETLIST) $(SCAN_CLUSTER_NETLIST)

# Four-state reset
.PHONY: reset-xcheck-dpu reset-xcheck-dpu_cluster
reset-xcheck-dpu: $(CHECKS_CELLS)
	$(CHECKS_ENV) scripts/reset_xcheck/run.sh dpu $(CHECKS_BUILD)/reset_xcheck/dpu $(RESET_DPU_NETLIST)

reset-xcheck-dpu_cluster: $(CHECKS_CELLS)
	$(CHECKS_ENV) scripts/reset_xcheck/run.sh dpu_cluster $(CHECKS_BUILD)/reset_xcheck/dpu_cluster \
	    $(RESET_DPU_NETLIST) $(RESET_CLUSTER_NETLIST)

# Memory BIST
.PHONY: bist-sim
bist-sim: $(CHECKS_CELLS) $(if $(CHECKS_CLK_PERIOD),$(CHECKS_BUILD)/benches/scripts/bist_sim/bist_sim_tb.sv)
	$(CHECKS_ENV) $(CHECKS_BENCHES)scripts/bist_sim/run.sh $(CHECKS_BUILD)/bist_sim $(BIST_DPU_NETLIST) $(BIST_CLUSTER_NETLIST)

.PHONY: checks-sim
checks-sim: scan-shift-dpu scan-shift-dpu_cluster reset-xcheck-dpu reset-xcheck-dpu_cluster bist-sim

# Bad inputs
# Each check runs once on a damaged copy of its netlist, or on a missing one, and must fail there with the
# message that names the damage, so that a failure for another reason does not count.
CHECKS_BAD := $(CHECKS_BUILD)/bad
CHECKS_COMMA := ,

# $(call checks_must_fail,NAME,MESSAGE,COMMAND)
define checks_must_fail
	@if $(CHECKS_ENV) $(3) > $(CHECKS_BAD)/$(1).log 2>&1; then \
	    echo "$(1): the check passed on a bad input ($(CHECKS_BAD)/$(1).log)"; exit 1; \
	elif ! grep -qE '$(2)' $(CHECKS_BAD)/$(1).log; then \
	    echo "$(1): the check failed, but without the message '$(2)' ($(CHECKS_BAD)/$(1).log)"; exit 1; \
	else \
	    grep -E '$(2)' $(CHECKS_BAD)/$(1).log | head -3; echo "$(1): failed as it must"; \
	fi
endef

.PHONY: checks-bad-inputs
checks-bad-inputs: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_BAD)
	tests/cases/bad_netlists.sh scan-open-si $(SCAN_DPU_NETLIST) $(CHECKS_BAD)/dpu_open_si.v
	$(call checks_must_fail,scan-open-si-dpu,scan_out stays unknown,\
	    scripts/scan_shift/run.sh dpu $(CHECKS_BAD)/scan_dpu $(CHECKS_BAD)/dpu_open_si.v)
	$(call checks_must_fail,scan-open-si-dpu_cluster,not in the order,\
	    scripts/scan_shift/run.sh dpu_cluster $(CHECKS_BAD)/scan_cluster $(CHECKS_BAD)/dpu_open_si.v \
	    $(SCAN_CLUSTER_NETLIST))
	$(call checks_must_fail,scan-missing-netlist,no netlist,\
	    scripts/scan_shift/run.sh dpu $(CHECKS_BAD)/scan_missing $(CHECKS_BAD)/missing.v)
	tests/cases/bad_netlists.sh reset-cut-ring $(RESET_DPU_NETLIST) $(CHECKS_BAD)/dpu_no_ring_reset.v
	$(call checks_must_fail,reset-cut-ring-dpu,ring_out_valid,\
	    scripts/reset_xcheck/run.sh dpu $(CHECKS_BAD)/reset_dpu $(CHECKS_BAD)/dpu_no_ring_reset.v)
	tests/cases/bad_netlists.sh reset-cut-dpu $(RESET_CLUSTER_NETLIST) $(CHECKS_BAD)/cluster_dpu3_no_reset.v 3
	$(call checks_must_fail,reset-cut-dpu3-dpu_cluster,dram3_cmd_valid,\
	    scripts/reset_xcheck/run.sh dpu_cluster $(CHECKS_BAD)/reset_cluster $(RESET_DPU_NETLIST) \
	    $(CHECKS_BAD)/cluster_dpu3_no_reset.v)
	tests/cases/bad_netlists.sh bist-status-bypass $(BIST_CLUSTER_NETLIST) $(CHECKS_BAD)/cluster_dpu5_bypass.v 5
	$(call checks_must_fail,bist-status-bypass-dpu5,bit 67 .DPU 5 macro 3. is 0,\
	    BIST_FAULT_RUNS=none$(CHECKS_COMMA)5:3 scripts/bist_sim/run.sh $(CHECKS_BAD)/bist $(BIST_DPU_NETLIST) \
	    $(CHECKS_BAD)/cluster_dpu5_bypass.v)
