# TAP instructions on the final netlists, and the same run on a damaged IDCODE
# Needs scripts/checks.mk for the cell models, CHECKS_ENV and checks_must_fail.

TAP_DPU_NETLIST ?= $(CHECKS_DPU_NETLIST)
TAP_CLUSTER_NETLIST ?= $(CHECKS_CLUSTER_NETLIST)
TAP_BUILD ?= $(CHECKS_BUILD)/tap_sim

.PHONY: tap-sim
tap-sim: $(CHECKS_CELLS) $(if $(CHECKS_CLK_PERIOD),$(CHECKS_BUILD)/benches/scripts/tap_sim/tap_sim_tb.sv)
	$(CHECKS_ENV) $(CHECKS_BENCHES)scripts/tap_sim/run.sh $(TAP_BUILD) $(TAP_DPU_NETLIST) $(TAP_CLUSTER_NETLIST)

# Bit 28 of the TAP's data register held at 0, so every IDCODE read gives 32'h0d8c0001
.PHONY: tap-sim-bad
tap-sim-bad: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_BAD)
	tests/cases/tap_idcode_capture.py $(TAP_CLUSTER_NETLIST) $(CHECKS_BAD)/cluster_idcode_bit28.v 28
	$(call checks_must_fail,tap-idcode-capture,FAIL IDCODE after trst_n: read 32.h0d8c0001,\
	    scripts/tap_sim/run.sh $(CHECKS_BAD)/tap $(TAP_DPU_NETLIST) $(CHECKS_BAD)/cluster_idcode_bit28.v)
