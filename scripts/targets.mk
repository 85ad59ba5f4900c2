# Target measurements that sign-off leaves to the project, and flat timing of the cluster

TARGETS_BUILD := build/targets
TARGETS_THREADS ?= 4

# Final layouts, netlists and partition views
TARGETS_DPU_DEF ?= build/dpu/6_final.def
TARGETS_DPU_DB ?= build/dpu/6_final.odb
TARGETS_DPU_NETLIST ?= build/dpu/6_final.v
TARGETS_DPU_LIB_SLOW ?= build/dpu/dpu_slow.lib
TARGETS_DPU_LIB_FAST ?= build/dpu/dpu_fast.lib
TARGETS_DPU_CLUSTER_DEF ?= build/dpu_cluster/6_final.def
TARGETS_DPU_CLUSTER_DB ?= build/dpu_cluster/6_final.odb
TARGETS_DPU_CLUSTER_NETLIST ?= build/dpu_cluster/6_final.v

# Constraints of each level, one SDC per mode
TARGETS_DPU_CONSTRAINTS ?= constraints/dpu
TARGETS_DPU_CLUSTER_CONSTRAINTS ?= constraints/dpu_cluster

# Results of the sign-off runs. A SPEF set to nothing makes the timing sessions estimate the wires.
TARGETS_SIGNOFF ?= build/signoff
TARGETS_DPU_REPORT ?= $(TARGETS_SIGNOFF)/dpu/report.json
TARGETS_DPU_CLUSTER_REPORT ?= $(TARGETS_SIGNOFF)/dpu_cluster/report.json
TARGETS_DPU_POWER ?= $(TARGETS_SIGNOFF)/dpu/power/instances.tsv
TARGETS_DPU_CLUSTER_POWER ?= $(TARGETS_SIGNOFF)/dpu_cluster/power/instances.tsv
TARGETS_DPU_SPEF_SLOW ?= $(TARGETS_SIGNOFF)/dpu/parasitics/SS.spef
TARGETS_DPU_SPEF_FAST ?= $(TARGETS_SIGNOFF)/dpu/parasitics/FF.spef
TARGETS_DPU_SPEF_TYPICAL ?= $(TARGETS_SIGNOFF)/dpu/parasitics/TT.spef
TARGETS_DPU_CLUSTER_SPEF_SLOW ?= $(TARGETS_SIGNOFF)/dpu_cluster/parasitics/SS.spef
TARGETS_DPU_CLUSTER_SPEF_FAST ?= $(TARGETS_SIGNOFF)/dpu_cluster/parasitics/FF.spef
TARGETS_DPU_CLUSTER_SPEF_TYPICAL ?= $(TARGETS_SIGNOFF)/dpu_cluster/parasitics/TT.spef

# Timer sessions take one thread each and run TARGETS_THREADS at a time, as layout sessions do.
TARGETS_STA ?= sta -no_splash -threads 1 -exit
TARGETS_CELL_LEFS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TARGETS_MODES := func shift capture bist

# $(call target_run,NAME,COMMAND): keeps the lines of a target script and passes on its status
define target_run
	@mkdir -p $(TARGETS_BUILD)
	@$(2) > $(TARGETS_BUILD)/$(1).txt 2>&1; status=$$?; cat $(TARGETS_BUILD)/$(1).txt; exit $$status
endef

# SLVT share
slvt-share-dpu:
	$(call target_run,$@,python3 scripts/targets/slvt_share.py --level dpu=$(TARGETS_DPU_DEF))

slvt-share-dpu_cluster:
	$(call target_run,$@,python3 scripts/targets/slvt_share.py --level dpu_cluster=$(TARGETS_DPU_CLUSTER_DEF))

slvt-share:
	$(call target_run,$@,python3 scripts/targets/slvt_share.py --level dpu=$(TARGETS_DPU_DEF) \
	    --level dpu_cluster=$(TARGETS_DPU_CLUSTER_DEF))

# Hold buffers, named as the flow's hold repair names them
TARGETS_HOLD_PATTERN ?= hold[0-9]+
TARGETS_HOLD = python3 scripts/targets/hold_buffers.py --lef $(TARGETS_CELL_LEFS) --pattern '$(TARGETS_HOLD_PATTERN)'

hold-buffers-dpu:
	$(call target_run,$@,$(TARGETS_HOLD) --level dpu=$(TARGETS_DPU_DEF))

hold-buffers-dpu_cluster:
	$(call target_run,$@,$(TARGETS_HOLD) --level dpu_cluster=$(TARGETS_DPU_CLUSTER_DEF))

hold-buffers:
	$(call target_run,$@,$(TARGETS_HOLD) --level dpu=$(TARGETS_DPU_DEF) --level dpu_cluster=$(TARGETS_DPU_CLUSTER_DEF))

# Utilization, clock skew and insertion delay
TARGETS_DPU_START_UTILIZATION ?= 54
TARGETS_CLOCK_TREE = python3 scripts/targets/clock_tree.py --tool "$(PNR_RUN)" --threads $(TARGETS_THREADS)

clock-tree-dpu:
	$(call target_run,$@,$(TARGETS_CLOCK_TREE) --level dpu --database $(TARGETS_DPU_DB) \
	    --sdc $(TARGETS_DPU_CONSTRAINTS)/func.sdc $(TARGETS_DPU_START_UTILIZATION:%=--start-utilization %) \
	    --logs $(TARGETS_BUILD)/$@ --spef "$(TARGETS_DPU_SPEF_SLOW)" "$(TARGETS_DPU_SPEF_FAST)")

clock-tree-dpu_cluster:
	$(call target_run,$@,$(TARGETS_CLOCK_TREE) --level dpu_cluster --database $(TARGETS_DPU_CLUSTER_DB) \
	    --sdc $(TARGETS_DPU_CLUSTER_CONSTRAINTS)/func.sdc --logs $(TARGETS_BUILD)/$@ \
	    --spef "$(TARGETS_DPU_CLUSTER_SPEF_SLOW)" "$(TARGETS_DPU_CLUSTER_SPEF_FAST)" \
	    --partition-lib $(TARGETS_DPU_LIB_SLOW) $(TARGETS_DPU_LIB_FAST))

clock-tree: clock-tree-dpu clock-tree-dpu_cluster

# Clock-path slew, wherever a mode's constraints limit it
TARGETS_SDC_FILES = $(sort $(wildcard $(TARGETS_DPU_CONSTRAINTS)/*.sdc $(TARGETS_DPU_CLUSTER_CONSTRAINTS)/*.sdc))
TARGETS_CLOCK_SLEW = python3 scripts/targets/clock_slew.py --tool "$(PNR_RUN)" --threads $(TARGETS_THREADS) \
    --scan $(TARGETS_SDC_FILES) --partition-lib slow=$(TARGETS_DPU_LIB_SLOW) --partition-lib fast=$(TARGETS_DPU_LIB_FAST)

clock-slew-dpu:
	$(call target_run,$@,$(TARGETS_CLOCK_SLEW) --logs $(TARGETS_BUILD)/$@ --level dpu=$(TARGETS_DPU_DB) \
	    $(foreach mode,$(TARGETS_MODES),--mode dpu:$(mode)=$(TARGETS_DPU_CONSTRAINTS)/$(mode).sdc) \
	    --spef dpu:slow=$(TARGETS_DPU_SPEF_SLOW) --spef dpu:fast=$(TARGETS_DPU_SPEF_FAST))

clock-slew-dpu_cluster:
	$(call target_run,$@,$(TARGETS_CLOCK_SLEW) --logs $(TARGETS_BUILD)/$@ --level dpu_cluster=$(TARGETS_DPU_CLUSTER_DB) \
	    $(foreach mode,$(TARGETS_MODES),--mode dpu_cluster:$(mode)=$(TARGETS_DPU_CLUSTER_CONSTRAINTS)/$(mode).sdc) \
	    --spef dpu_cluster:slow=$(TARGETS_DPU_CLUSTER_SPEF_SLOW) --spef dpu_cluster:fast=$(TARGETS_DPU_CLUSTER_SPEF_FAST))

clock-slew: clock-slew-dpu clock-slew-dpu_cluster

# Flat timing of the cluster in every mode at the slow and fast corners
flat-timing:
	$(call target_run,$@,python3 scripts/targets/flat_timing.py --tool "$(TARGETS_STA)" --threads $(TARGETS_THREADS) \
	    --top-netlist $(TARGETS_DPU_CLUSTER_NETLIST) --partition-netlist $(TARGETS_DPU_NETLIST) \
	    --top-spef "$(TARGETS_DPU_CLUSTER_SPEF_SLOW)" "$(TARGETS_DPU_CLUSTER_SPEF_FAST)" \
	    --partition-spef "$(TARGETS_DPU_SPEF_SLOW)" "$(TARGETS_DPU_SPEF_FAST)" \
	    $(foreach mode,$(TARGETS_MODES),--mode $(mode)=$(TARGETS_DPU_CLUSTER_CONSTRAINTS)/$(mode).sdc) \
	    --top-report $(TARGETS_DPU_CLUSTER_REPORT) --logs $(TARGETS_BUILD)/$@)

# Idle power of the final netlists after reset, against full load from the sign-off runs' workloads.
# The cell models are those of the netlist checks.
TARGETS_IDLE := $(TARGETS_BUILD)/idle-power
# The bench and the power session run clk at 1250 ps unless TARGETS_IDLE_CLOCK gives another period in ps.
TARGETS_IDLE_CLOCK ?=
TARGETS_IDLE_SIMULATE = $(strip env SIM=$(SIM) SIM_THREADS=$(TARGETS_THREADS) tools/sim_netlist.sh \
    $(TARGETS_IDLE)/idle.f idle_tb +vcd=$(TARGETS_IDLE)/idle.vcd $(TARGETS_IDLE_CLOCK:%=+clk_period=%))
TARGETS_IDLE_POWER = $(strip env TOP_NETLIST=$(TARGETS_DPU_CLUSTER_NETLIST) PARTITION_NETLIST=$(TARGETS_DPU_NETLIST) \
    TOP_SPEF=$(TARGETS_DPU_CLUSTER_SPEF_TYPICAL) PARTITION_SPEF=$(TARGETS_DPU_SPEF_TYPICAL) \
    VCD=$(TARGETS_IDLE)/idle.vcd SCOPE=idle_tb/dut OUT=$(TARGETS_IDLE)/instances.tsv \
    $(TARGETS_IDLE_CLOCK:%=CLK_PERIOD=%) $(TARGETS_STA) scripts/targets/idle_power.tcl)

idle-power: $(CHECKS_CELLS)
	@mkdir -p $(TARGETS_IDLE)
	@{ cat $(CHECKS_CELLS); printf '%s\n' tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v \
	    $(TARGETS_DPU_NETLIST) $(TARGETS_DPU_CLUSTER_NETLIST) scripts/targets/idle_tb.sv; } > $(TARGETS_IDLE)/idle.f
	$(call target_run,$@,python3 scripts/targets/idle_power.py --logs $(TARGETS_IDLE) \
	    --simulate "$(TARGETS_IDLE_SIMULATE)" --power "$(TARGETS_IDLE_POWER)" --idle $(TARGETS_IDLE)/instances.tsv \
	    --full-top $(TARGETS_DPU_CLUSTER_POWER) --full-partition $(TARGETS_DPU_POWER) --conditions "TT corner in func mode" \
	    --needs $(TARGETS_DPU_NETLIST) $(TARGETS_DPU_CLUSTER_NETLIST) $(TARGETS_DPU_CLUSTER_SPEF_TYPICAL) \
	    $(TARGETS_DPU_SPEF_TYPICAL))

# Static drop at 1.25 times full load, per level and summed. The split between the levels is the
# script's own unless TARGETS_IR_SPLIT names one.
TARGETS_IR_SPLIT ?=

ir-sum:
	$(call target_run,$@,$(strip python3 scripts/targets/ir_sum.py --partition $(TARGETS_DPU_REPORT) \
	    --top $(TARGETS_DPU_CLUSTER_REPORT) $(TARGETS_IR_SPLIT)))

# Bad inputs
# Each script runs once on a bad input of its own and must fail there, on the item that the input spoils,
# so that a failure for another reason does not count.
TARGETS_BAD := $(TARGETS_BUILD)/bad

# $(call target_must_fail,NAME,ITEM,COMMAND)
define target_must_fail
	@mkdir -p $(TARGETS_BAD)
	@if $(3) > $(TARGETS_BAD)/$(1).txt 2>&1; then \
	    echo "$(1): passed on a bad input ($(TARGETS_BAD)/$(1).txt)"; exit 1; \
	elif ! grep -qE '^TARGET $(2) .* FAIL$$' $(TARGETS_BAD)/$(1).txt; then \
	    echo "$(1): failed, but not on $(2) ($(TARGETS_BAD)/$(1).txt)"; exit 1; \
	else \
	    echo "$(1): $$(grep -m1 -E '^TARGET $(2) .* FAIL$$' $(TARGETS_BAD)/$(1).txt)"; \
	fi
endef

bad-slvt-share:
	$(call target_must_fail,slvt-share,slvt_share/dpu,python3 scripts/targets/slvt_share.py \
	    --level dpu=tests/cases/targets_slvt_heavy.def)

bad-hold-buffers:
	$(call target_must_fail,hold-buffers,hold_buffers/dpu,$(TARGETS_HOLD) --level dpu=tests/cases/targets_hold_heavy.def)

bad-clock-tree:
	$(call target_must_fail,clock-tree,clock_tree/dpu/slow,$(TARGETS_CLOCK_TREE) --level dpu \
	    --database tests/cases/targets_not_a_database.odb --sdc $(TARGETS_DPU_CONSTRAINTS)/func.sdc \
	    --logs $(TARGETS_BAD)/clock-tree)

bad-clock-slew:
	$(call target_must_fail,clock-slew,clock_slew/dpu/func/slow/clk,python3 scripts/targets/clock_slew.py \
	    --tool "$(PNR_RUN)" --threads $(TARGETS_THREADS) --logs $(TARGETS_BAD)/clock-slew \
	    --scan $(TARGETS_SDC_FILES) tests/cases/targets_clock_slew_limit.sdc --level dpu=$(TARGETS_DPU_DB) \
	    --mode dpu:func=tests/cases/targets_clock_slew_limit.sdc \
	    --spef dpu:slow=$(TARGETS_DPU_SPEF_SLOW) --spef dpu:fast=$(TARGETS_DPU_SPEF_FAST))

bad-flat-timing:
	$(call target_must_fail,flat-timing,flat_setup/func/slow,python3 scripts/targets/flat_timing.py \
	    --tool "$(TARGETS_STA)" --threads $(TARGETS_THREADS) --logs $(TARGETS_BAD)/flat-timing \
	    --top-netlist $(TARGETS_DPU_CLUSTER_NETLIST) --partition-netlist $(TARGETS_DPU_NETLIST) \
	    --top-spef "$(TARGETS_DPU_CLUSTER_SPEF_SLOW)" "$(TARGETS_DPU_CLUSTER_SPEF_FAST)" \
	    --partition-spef "$(TARGETS_DPU_SPEF_SLOW)" "$(TARGETS_DPU_SPEF_FAST)" \
	    --mode func=tests/cases/targets_flat_uncertainty.sdc --top-report tests/cases/targets_top_report.json)

# The partition's parasitics without one loaded net: flat timing must fail on the driver with none
bad-flat-parasitics:
	@mkdir -p $(TARGETS_BAD)
	tests/cases/spef_drop_net.py $(TARGETS_DPU_SPEF_SLOW) $(TARGETS_BAD)/dpu_slow_dropped.spef
	tests/cases/spef_drop_net.py $(TARGETS_DPU_SPEF_FAST) $(TARGETS_BAD)/dpu_fast_dropped.spef
	$(call target_must_fail,flat-parasitics,flat_parasitics/func/slow,python3 scripts/targets/flat_timing.py \
	    --tool "$(TARGETS_STA)" --threads $(TARGETS_THREADS) --logs $(TARGETS_BAD)/flat-parasitics \
	    --top-netlist $(TARGETS_DPU_CLUSTER_NETLIST) --partition-netlist $(TARGETS_DPU_NETLIST) \
	    --top-spef "$(TARGETS_DPU_CLUSTER_SPEF_SLOW)" "$(TARGETS_DPU_CLUSTER_SPEF_FAST)" \
	    --partition-spef $(TARGETS_BAD)/dpu_slow_dropped.spef $(TARGETS_BAD)/dpu_fast_dropped.spef \
	    --mode func=$(TARGETS_DPU_CLUSTER_CONSTRAINTS)/func.sdc --top-report $(TARGETS_DPU_CLUSTER_REPORT))

bad-idle-power:
	$(call target_must_fail,idle-power,idle_power/cluster,python3 scripts/targets/idle_power.py \
	    --idle tests/cases/targets_idle_instances.tsv --full-top tests/cases/targets_idle_full_top.tsv \
	    --full-partition tests/cases/targets_idle_full_partition.tsv)

bad-ir-sum:
	$(call target_must_fail,ir-sum,ir_drop/sum/VDD,python3 scripts/targets/ir_sum.py \
	    --partition tests/cases/targets_ir_partition.json --top tests/cases/targets_ir_top_large.json)

targets-bad-inputs: bad-slvt-share bad-hold-buffers bad-clock-tree bad-clock-slew bad-flat-timing bad-flat-parasitics \
    bad-idle-power bad-ir-sum

# Every target of a level, all of them under make -k
targets-dpu: slvt-share-dpu hold-buffers-dpu clock-tree-dpu clock-slew-dpu
targets-dpu_cluster: slvt-share-dpu_cluster hold-buffers-dpu_cluster clock-tree-dpu_cluster clock-slew-dpu_cluster

# The layout sessions run side by side with one thread each
clock-tree-dpu clock-tree-dpu_cluster clock-slew-dpu clock-slew-dpu_cluster bad-clock-tree bad-clock-slew: THREADS := 1

.PHONY: slvt-share-dpu slvt-share-dpu_cluster slvt-share hold-buffers-dpu hold-buffers-dpu_cluster hold-buffers \
    clock-tree-dpu clock-tree-dpu_cluster clock-tree clock-slew-dpu clock-slew-dpu_cluster clock-slew \
    flat-timing idle-power ir-sum targets-dpu targets-dpu_cluster targets-bad-inputs bad-slvt-share \
    bad-hold-buffers bad-clock-tree bad-clock-slew bad-flat-timing bad-flat-parasitics bad-idle-power bad-ir-sum
