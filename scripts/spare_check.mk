# Spare cells of both levels: their groups, and the distance from every cell and flop to the nearest spare

SPARE_CHECK_BUILD ?= build/spare_check
SPARE_CHECK = python3 scripts/targets/spare_check.py

# Layouts, views and bounds in um
SPARE_CHECK_DPU_DEF ?= build/dpu_spare/6_final.def
SPARE_CHECK_DPU_CLUSTER_DEF ?= build/dpu_cluster_spare/6_final.def
SPARE_CHECK_DPU_LEF ?= build/dpu_spare/dpu.lef
SPARE_CHECK_DPU_BOUND ?= 25
SPARE_CHECK_DPU_CLUSTER_BOUND ?= 50
SPARE_CHECK_KIT := $(FLOW_HOME)/platforms/asap7/lef
SPARE_CHECK_CELL_LEFS := $(foreach flavour,R L SL,$(SPARE_CHECK_KIT)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SPARE_CHECK_DPU_LEFS := $(SPARE_CHECK_CELL_LEFS) $(SPARE_CHECK_KIT)/fakeram_256x128.lef \
    $(SPARE_CHECK_KIT)/fakeregfile_128x64.lef
SPARE_CHECK_DPU_CLUSTER_LEFS := $(SPARE_CHECK_CELL_LEFS) $(SPARE_CHECK_DPU_LEF)

# $(call spare_check_run,NAME,COMMAND): keeps the lines of the check and passes on its status
define spare_check_run
	@mkdir -p $(SPARE_CHECK_BUILD)
	@$(2) > $(SPARE_CHECK_BUILD)/$(1).txt 2>&1; status=$$?; cat $(SPARE_CHECK_BUILD)/$(1).txt; exit $$status
endef

.PHONY: spare-check spare-check-dpu spare-check-dpu_cluster spare-check-bad
spare-check-dpu:
	$(call spare_check_run,$@,$(SPARE_CHECK) --level dpu --def $(SPARE_CHECK_DPU_DEF) \
	    --lef $(SPARE_CHECK_DPU_LEFS) --bound $(SPARE_CHECK_DPU_BOUND))

spare-check-dpu_cluster:
	$(call spare_check_run,$@,$(SPARE_CHECK) --level dpu_cluster --def $(SPARE_CHECK_DPU_CLUSTER_DEF) \
	    --lef $(SPARE_CHECK_DPU_CLUSTER_LEFS) --bound $(SPARE_CHECK_DPU_CLUSTER_BOUND))

spare-check: spare-check-dpu spare-check-dpu_cluster

# Bad input
# The placed partition without one spare group must fail on a distance over the bound that passes with
# the group, so that a failure for another reason does not count. The group must be one whose cells no
# other group stands in for.
SPARE_CHECK_BAD_DEF ?= build/dpu_spare/3_place.def
SPARE_CHECK_BAD_GROUP ?= g12
SPARE_CHECK_BAD := $(SPARE_CHECK_BUILD)/bad
SPARE_CHECK_BAD_COPY = $(SPARE_CHECK_BAD)/dpu_without_$(SPARE_CHECK_BAD_GROUP).def
SPARE_CHECK_BAD_ITEM := ^TARGET spare_check/dpu/(inv|buf|nand2|nor2|aoi22|oai22|xor2|ao22|flop|branch/[^ ]+) [0-9.]+ \
    $(SPARE_CHECK_DPU_BOUND) FAIL$$

# Items that fail without the group and pass with it
SPARE_CHECK_BAD_NEW = awk 'NR == FNR { if ($$NF == "PASS") passed[$$2] = 1; next } \
    /$(subst /,\/,$(SPARE_CHECK_BAD_ITEM))/ && ($$2 in passed)' \
    $(SPARE_CHECK_BAD)/with.txt $(SPARE_CHECK_BAD)/without.txt

spare-check-bad:
	@mkdir -p $(SPARE_CHECK_BAD)
	tests/cases/spare_remove_group.py $(SPARE_CHECK_BAD_GROUP) $(SPARE_CHECK_BAD_DEF) $(SPARE_CHECK_BAD_COPY)
	@$(SPARE_CHECK) --level dpu --def $(SPARE_CHECK_BAD_DEF) --lef $(SPARE_CHECK_DPU_LEFS) \
	    --bound $(SPARE_CHECK_DPU_BOUND) > $(SPARE_CHECK_BAD)/with.txt 2>&1 || true
	@if $(SPARE_CHECK) --level dpu --def $(SPARE_CHECK_BAD_COPY) --lef $(SPARE_CHECK_DPU_LEFS) \
	        --bound $(SPARE_CHECK_DPU_BOUND) > $(SPARE_CHECK_BAD)/without.txt 2>&1; then \
	    echo "spare-check-bad: passed without $(SPARE_CHECK_BAD_GROUP) ($(SPARE_CHECK_BAD)/without.txt)"; exit 1; \
	elif [ -z "$$($(SPARE_CHECK_BAD_NEW))" ]; then \
	    cat $(SPARE_CHECK_BAD)/without.txt; \
	    echo "spare-check-bad: failed, but on no distance that passes with $(SPARE_CHECK_BAD_GROUP)"; exit 1; \
	else \
	    $(SPARE_CHECK_BAD_NEW); echo "spare-check-bad: failed as it must"; \
	fi
