# Floorplan checks of the compact outline: the placed partition and the top's floorplan, each held to its own figures

# The level folders are set by the flows' own includes, which may come later or not at all, so they
# have defaults here too.
DPU_COMPACT_BUILD ?= build/dpu_compact
DPU_CLUSTER_BUILD ?= build/dpu_cluster
DPU_CLUSTER_COMPACT_BUILD ?= build/dpu_cluster_compact
DPU_CLUSTER_COMPACT_VIEWS ?= build/dpu_compact

# Floorplan and scan figures on the placed partition
check-floorplan-dpu_compact: $(DPU_COMPACT_BUILD)/3_place.odb
	@mkdir -p $(DPU_COMPACT_BUILD)/reports
	CHECK_DEF=$(DPU_COMPACT_BUILD)/3_place.def CHECK_SETUP=flow/dpu_compact/setup.tcl $(PNR_RUN) scripts/check_floorplan_compact.tcl \
	    > $(DPU_COMPACT_BUILD)/reports/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|note|check_floorplan|Error)' $(DPU_COMPACT_BUILD)/reports/check_floorplan.log; exit $$status

# Outline, partitions, channels, pins, routing setting and bumps on the top's floorplan, before placement
check-floorplan-dpu_cluster_compact: $(DPU_CLUSTER_COMPACT_BUILD)/floorplan.odb
	@mkdir -p $(DPU_CLUSTER_COMPACT_BUILD)/reports
	CHECK_DEF=$(DPU_CLUSTER_COMPACT_BUILD)/floorplan.def CHECK_BUMPS=$(DPU_CLUSTER_COMPACT_BUILD)/bumps.csv \
	    CHECK_LEF=$(DPU_CLUSTER_COMPACT_VIEWS)/dpu.lef $(PNR_RUN) scripts/check_floorplan_cluster_compact.tcl \
	    > $(DPU_CLUSTER_COMPACT_BUILD)/reports/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|note|check_floorplan|Error)' $(DPU_CLUSTER_COMPACT_BUILD)/reports/check_floorplan.log; exit $$status

# Bad inputs
# Each check runs on inputs that break one figure and must fail with the lines that name it, so that a
# failure for another reason does not count. The damaged copies start from the layouts below, which
# may name a trial instead. Every case runs, and the target fails at the end if any case did not fail
# as it must.
FLOORPLAN_COMPACT_BAD := build/fpcheck-compact
FLOORPLAN_COMPACT_DEF ?= $(DPU_COMPACT_BUILD)/3_place.def
FLOORPLAN_CLUSTER_COMPACT_DEF ?= $(DPU_CLUSTER_COMPACT_BUILD)/floorplan.def
FLOORPLAN_CLUSTER_COMPACT_BUMPS ?= $(DPU_CLUSTER_COMPACT_BUILD)/bumps.csv
FLOORPLAN_CLUSTER_COMPACT_LEF ?= $(DPU_CLUSTER_COMPACT_VIEWS)/dpu.lef

FLOORPLAN_PARTITION_CHECK = $(PNR_RUN) scripts/check_floorplan_compact.tcl
FLOORPLAN_TOP_CHECK = $(PNR_RUN) scripts/check_floorplan_cluster_compact.tcl
FLOORPLAN_COPY := tests/cases/check_floorplan_compact_bad_copies.sh

# $(call floorplan_must_fail,NAME,LINES,COMMAND), LINES being quoted patterns that must each begin a line of the log
define floorplan_must_fail
	@log=$(FLOORPLAN_COMPACT_BAD)/$(1).log; \
	if { $(3); } > $$log 2>&1; then \
	    echo "$(1): the check passed on a bad input ($$log)"; echo $(1) >> $(FLOORPLAN_COMPACT_BAD)/escaped.txt; \
	else \
	    missing=""; for line in $(2); do grep -q "^$$line" $$log || missing="$$missing '$$line'"; done; \
	    if [ -n "$$missing" ]; then \
	        echo "$(1): the check failed, but without$$missing ($$log)"; echo $(1) >> $(FLOORPLAN_COMPACT_BAD)/escaped.txt; \
	    else \
	        for line in $(2); do grep "^$$line" $$log | head -1; done; echo "$(1): failed as it must"; \
	    fi; \
	fi
endef

.PHONY: check-floorplan-dpu_compact check-floorplan-dpu_cluster_compact check-floorplan-compact-bad-input
check-floorplan-compact-bad-input:
	@mkdir -p $(FLOORPLAN_COMPACT_BAD); rm -f $(FLOORPLAN_COMPACT_BAD)/escaped.txt
	$(call floorplan_must_fail,partition-missing-def,'FAIL inputs',\
	    CHECK_DEF=$(FLOORPLAN_COMPACT_BAD)/missing.def CHECK_SETUP=flow/dpu_compact/setup.tcl $(FLOORPLAN_PARTITION_CHECK))
	$(call floorplan_must_fail,partition-m7-setup,'FAIL routing layers',\
	    CHECK_DEF=$(FLOORPLAN_COMPACT_DEF) CHECK_SETUP=tests/cases/check_floorplan_compact_bad_m7_setup.tcl $(FLOORPLAN_PARTITION_CHECK))
	$(call floorplan_must_fail,partition-release-1.0,'FAIL utilization' 'FAIL width to height',\
	    CHECK_DEF=$(DPU_BUILD)/3_place.def CHECK_SETUP=flow/dpu_compact/setup.tcl $(FLOORPLAN_PARTITION_CHECK))
	$(call floorplan_must_fail,partition-regfile-facing,'FAIL register files',\
	    $(FLOORPLAN_COPY) regfile-facing $(FLOORPLAN_COMPACT_DEF) $(FLOORPLAN_COMPACT_BAD)/regfile_facing.def && \
	    CHECK_DEF=$(FLOORPLAN_COMPACT_BAD)/regfile_facing.def CHECK_SETUP=flow/dpu_compact/setup.tcl $(FLOORPLAN_PARTITION_CHECK))
	$(call floorplan_must_fail,partition-split-pair,'FAIL bank pairs',\
	    $(FLOORPLAN_COPY) split-pair $(FLOORPLAN_COMPACT_DEF) $(FLOORPLAN_COMPACT_BAD)/split_pair.def && \
	    CHECK_DEF=$(FLOORPLAN_COMPACT_BAD)/split_pair.def CHECK_SETUP=flow/dpu_compact/setup.tcl $(FLOORPLAN_PARTITION_CHECK))
	$(call floorplan_must_fail,partition-cut-scan,'FAIL flops on chains' 'FAIL lockup latches',\
	    tests/cases/scan_chains_cut_si.sh $(FLOORPLAN_COMPACT_DEF) $(FLOORPLAN_COMPACT_BAD)/cut_si.def && \
	    CHECK_DEF=$(FLOORPLAN_COMPACT_BAD)/cut_si.def CHECK_SETUP=flow/dpu_compact/setup.tcl $(FLOORPLAN_PARTITION_CHECK))
	$(call floorplan_must_fail,top-missing-def,'FAIL inputs',\
	    CHECK_DEF=$(FLOORPLAN_COMPACT_BAD)/missing.def CHECK_LEF=$(FLOORPLAN_CLUSTER_COMPACT_LEF) $(FLOORPLAN_TOP_CHECK))
	$(call floorplan_must_fail,top-wide-die,'FAIL die area',\
	    $(FLOORPLAN_COPY) wide-die $(FLOORPLAN_CLUSTER_COMPACT_DEF) $(FLOORPLAN_COMPACT_BAD)/wide_die.def && \
	    CHECK_DEF=$(FLOORPLAN_COMPACT_BAD)/wide_die.def CHECK_BUMPS=$(FLOORPLAN_CLUSTER_COMPACT_BUMPS) \
	    CHECK_LEF=$(FLOORPLAN_CLUSTER_COMPACT_LEF) $(FLOORPLAN_TOP_CHECK))
	$(call floorplan_must_fail,top-m8-routing,'FAIL routing layers',\
	    CHECK_DEF=$(FLOORPLAN_CLUSTER_COMPACT_DEF) CHECK_BUMPS=$(FLOORPLAN_CLUSTER_COMPACT_BUMPS) CHECK_LEF=$(FLOORPLAN_CLUSTER_COMPACT_LEF) \
	    CHECK_ROUTING=tests/cases/check_floorplan_compact_bad_top_m8.tcl $(FLOORPLAN_TOP_CHECK))
	$(call floorplan_must_fail,top-wide-channel,'FAIL channels',\
	    $(FLOORPLAN_COPY) wide-channel $(FLOORPLAN_CLUSTER_COMPACT_DEF) $(FLOORPLAN_COMPACT_BAD)/wide_channel.def && \
	    CHECK_DEF=$(FLOORPLAN_COMPACT_BAD)/wide_channel.def CHECK_BUMPS=$(FLOORPLAN_CLUSTER_COMPACT_BUMPS) \
	    CHECK_LEF=$(FLOORPLAN_CLUSTER_COMPACT_LEF) $(FLOORPLAN_TOP_CHECK))
	$(call floorplan_must_fail,top-bump-hole,'FAIL supply bumps',\
	    $(FLOORPLAN_COPY) bump-hole $(FLOORPLAN_CLUSTER_COMPACT_BUMPS) $(FLOORPLAN_COMPACT_BAD)/bump_hole.csv && \
	    CHECK_DEF=$(FLOORPLAN_CLUSTER_COMPACT_DEF) CHECK_BUMPS=$(FLOORPLAN_COMPACT_BAD)/bump_hole.csv \
	    CHECK_LEF=$(FLOORPLAN_CLUSTER_COMPACT_LEF) $(FLOORPLAN_TOP_CHECK))
	$(call floorplan_must_fail,top-missing-bumps,'FAIL supply bumps',\
	    CHECK_DEF=$(FLOORPLAN_CLUSTER_COMPACT_DEF) CHECK_BUMPS=$(FLOORPLAN_COMPACT_BAD)/missing.csv \
	    CHECK_LEF=$(FLOORPLAN_CLUSTER_COMPACT_LEF) $(FLOORPLAN_TOP_CHECK))
	@if [ -s $(FLOORPLAN_COMPACT_BAD)/escaped.txt ]; then \
	    echo "check-floorplan-compact-bad-input: did not fail as they must: $$(tr '\n' ' ' < $(FLOORPLAN_COMPACT_BAD)/escaped.txt)"; exit 1; \
	fi; echo "check-floorplan-compact-bad-input: every bad input failed as it must"
