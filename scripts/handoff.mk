# Hand-off of both levels, with manifests, and the check of the top's views

HANDOFF_DIR ?= build/handoff
HANDOFF_DPU ?= build/dpu
HANDOFF_CLUSTER ?= build/dpu_cluster
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_NOTE ?=
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LEVELS := dpu dpu_cluster
HANDOFF_LAYOUT_dpu = $(HANDOFF_DPU)
HANDOFF_LAYOUT_dpu_cluster = $(HANDOFF_CLUSTER)

# Each level's sign-off configuration, constraints and sign-off results
HANDOFF_CONFIG_dpu ?= signoff/dpu.toml
HANDOFF_CONFIG_dpu_cluster ?= signoff/dpu_cluster.toml
HANDOFF_CONSTRAINTS_dpu ?= constraints/dpu
HANDOFF_CONSTRAINTS_dpu_cluster ?= constraints/dpu_cluster
HANDOFF_SIGNOFF_dpu ?= $(HANDOFF_SIGNOFF)/dpu
HANDOFF_SIGNOFF_dpu_cluster ?= $(HANDOFF_SIGNOFF)/dpu_cluster

# The stages that made each level's layout and the partition's views, for the manifests, and the
# script that writes the top's views here
HANDOFF_STAGE_dpu ?= final stage (flow/dpu/finish.tcl)
HANDOFF_STAGE_dpu_cluster ?= final stage (flow/dpu_cluster/finish.tcl)
HANDOFF_VIEWS_SCRIPT ?= flow/dpu/views.tcl
HANDOFF_TOP_VIEWS_SCRIPT ?= flow/dpu_cluster/views.tcl

# One layout session at a time, on four threads
$(HANDOFF_DIR)/%: THREADS := 4

# Views by name and by sign-off's corner
HANDOFF_VIEWS := slow typ fast
HANDOFF_CORNER_slow := SS
HANDOFF_CORNER_typ := TT
HANDOFF_CORNER_fast := FF

# Modes as sign-off's configuration lists them, NAME=SDC[,SDC]
$(foreach level,$(HANDOFF_LEVELS),$(eval HANDOFF_MODES_$(level) := $(shell python3 scripts/handoff/modes.py $(HANDOFF_CONFIG_$(level)))))
comma := ,

# $(call handoff_file,LEVEL,NAME,SOURCE,RUN): a file of the level's folder with its source and the
# run that made it, for the manifest
define handoff_file
HANDOFF_FILES_$(1) += $(2)
HANDOFF_SOURCE_$(1)_$(2) := $(3)
HANDOFF_RUN_$(1)_$(2) := $(4)
endef

# $(call handoff_copy,LEVEL,NAME,SOURCE)
# The sources are not prerequisites, so that a hand-off never starts a layout or sign-off run: each
# must exist, and is copied when its content differs. Every session below reads the copies.
define handoff_copy
$(HANDOFF_DIR)/$(1)/$(2): FORCE
	@test -s $(3) || { echo "handoff: $(3) is missing"; exit 1; }
	@mkdir -p $$(@D)
	@cmp -s $(3) $$@ || { cp $(3) $$@ && echo "handoff: $$@ from $(3)"; }
endef

# Copies: layout, netlist and sign-off's parasitics of both levels, and the partition's views
$(foreach level,$(HANDOFF_LEVELS), \
    $(foreach kind,odb def v,$(eval $(call handoff_file,$(level),$(level).$(kind),$(HANDOFF_LAYOUT_$(level))/6_final.$(kind),$(HANDOFF_STAGE_$(level))))) \
    $(eval $(call handoff_file,$(level),$(level).gds,$(HANDOFF_LAYOUT_$(level))/6_final.gds,GDS merge (flow/lib/stream.py))) \
    $(foreach corner,SS TT FF,$(eval $(call handoff_file,$(level),$(level)_$(corner).spef,$(HANDOFF_SIGNOFF_$(level))/parasitics/$(corner).spef,sign-off extraction at $(corner)))))
$(eval $(call handoff_file,dpu,dpu.lef,$(HANDOFF_DPU)/dpu.lef,abstract session ($(HANDOFF_VIEWS_SCRIPT) VIEW=lef)))
$(foreach view,$(HANDOFF_VIEWS),$(eval $(call handoff_file,dpu,dpu_$(view).lib,$(HANDOFF_DPU)/dpu_$(view).lib,timing view session ($(HANDOFF_VIEWS_SCRIPT) VIEW=$(view)))))

$(foreach level,$(HANDOFF_LEVELS),$(foreach name,$(HANDOFF_FILES_$(level)),$(eval $(call handoff_copy,$(level),$(name),$(HANDOFF_SOURCE_$(level)_$(name))))))

# The top's views, each in a session of its own, on the copied layout and parasitics with the
# partition's views at the same corner
HANDOFF_TOP = $(HANDOFF_DIR)/dpu_cluster
HANDOFF_TOP_WORK = $(HANDOFF_WORK)/dpu_cluster
HANDOFF_VIEWS_ENV = VIEWS=$(HANDOFF_DIR)/dpu OUT=$(HANDOFF_TOP_WORK) LAYOUT=$(HANDOFF_TOP)/dpu_cluster.odb \
    SDC=$(HANDOFF_CONSTRAINTS_dpu_cluster)/func.sdc

$(eval $(call handoff_file,dpu_cluster,dpu_cluster.lef,$(HANDOFF_TOP_WORK)/dpu_cluster.lef,abstract session ($(HANDOFF_TOP_VIEWS_SCRIPT) VIEW=lef)))

$(HANDOFF_TOP)/dpu_cluster.lef: $(HANDOFF_TOP)/dpu_cluster.odb $(HANDOFF_TOP_VIEWS_SCRIPT)
	@mkdir -p $(HANDOFF_TOP_WORK)
	VIEW=lef $(HANDOFF_VIEWS_ENV) $(PNR_RUN) $(PNR_LOG) $(HANDOFF_TOP_WORK)/views_lef.log $(HANDOFF_TOP_VIEWS_SCRIPT) > /dev/null
	cp $(HANDOFF_TOP_WORK)/dpu_cluster.lef $@

define handoff_top_view
$(eval $(call handoff_file,dpu_cluster,dpu_cluster_$(1).lib,$(HANDOFF_TOP_WORK)/dpu_cluster_$(1).lib,timing view session ($(HANDOFF_TOP_VIEWS_SCRIPT) VIEW=$(1)) on the sign-off $(2) parasitics))
$(HANDOFF_TOP)/dpu_cluster_$(1).lib: $(HANDOFF_TOP)/dpu_cluster.odb $(HANDOFF_TOP)/dpu_cluster_$(2).spef \
    $(HANDOFF_DIR)/dpu/dpu_$(1).lib $(HANDOFF_TOP_VIEWS_SCRIPT) $(sort $(wildcard $(HANDOFF_CONSTRAINTS_dpu_cluster)/*.sdc))
	@mkdir -p $(HANDOFF_TOP_WORK)
	VIEW=$(1) SPEF=$(HANDOFF_TOP)/dpu_cluster_$(2).spef $$(HANDOFF_VIEWS_ENV) \
	    $$(PNR_RUN) $$(PNR_LOG) $(HANDOFF_TOP_WORK)/views_$(1).log $(HANDOFF_TOP_VIEWS_SCRIPT) > /dev/null
	cp $(HANDOFF_TOP_WORK)/dpu_cluster_$(1).lib $$@
endef

$(foreach view,$(HANDOFF_VIEWS),$(eval $(call handoff_top_view,$(view),$(HANDOFF_CORNER_$(view)))))

# Each mode's constraints as sign-off reads them at the slow corner, written flat. The reference
# registers are held against those of sign-off's own run, and every other line against the
# constraints that the run wrote, so that a constraint changed since sign-off stops the hand-off.
HANDOFF_EXTRA_LIBS_dpu :=
HANDOFF_EXTRA_LIBS_dpu_cluster = $(HANDOFF_DIR)/dpu/dpu_slow.lib

define handoff_mode
$(eval $(call handoff_file,$(1),$(1)_$(2).sdc,$(3),mode constraints session (scripts/handoff/mode_sdc.tcl) at SS))
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_DIR)/$(1)/$(1).odb $(HANDOFF_DIR)/$(1)/$(1)_SS.spef $(HANDOFF_EXTRA_LIBS_$(1)) \
    scripts/handoff/mode_sdc.tcl scripts/handoff/compare_sdc.py $(sort $(wildcard $(HANDOFF_CONSTRAINTS_$(1))/*.sdc)) /opt/signoff/sdc.tcl
	@mkdir -p $(HANDOFF_WORK)/$(1)
	CORNER=SS EXTRA_LIBS="$(HANDOFF_EXTRA_LIBS_$(1))" LAYOUT=$(HANDOFF_DIR)/$(1)/$(1).odb \
	    SPEF=$(HANDOFF_DIR)/$(1)/$(1)_SS.spef MODE_SDC="$(subst $(comma), ,$(3))" \
	    SIGNOFF_STA=$(HANDOFF_SIGNOFF_$(1))/timing/$(2)/SS/sta.tsv OUT=$$@ \
	    $$(PNR_RUN) $$(PNR_LOG) $(HANDOFF_WORK)/$(1)/sdc_$(2).log scripts/handoff/mode_sdc.tcl > /dev/null
	@grep '^reference:' $(HANDOFF_WORK)/$(1)/sdc_$(2).log
	python3 scripts/handoff/compare_sdc.py $$@ $(HANDOFF_SIGNOFF_$(1))/timing/$(2)/SS/effective.sdc
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)), \
    $(eval $(call handoff_mode,$(level),$(word 1,$(subst =, ,$(mode))),$(word 2,$(subst =, ,$(mode)))))))

# Spare lists of the levels in HANDOFF_SPARE_LEVELS, each from the copied database and DEF. The top's
# dump reads the copied abstract of the partition.
HANDOFF_SPARE_LEVELS ?=
HANDOFF_SPARE_VIEWS_dpu_cluster = $(HANDOFF_DIR)/dpu

define handoff_spares
$(eval $(call handoff_file,$(1),$(1)_spares.tsv,$(HANDOFF_WORK)/$(1)/spares.tsv,spare list (flow/spare/dump.tcl and scripts/handoff/spare_list.py) on the copied database))
$(HANDOFF_DIR)/$(1)/$(1)_spares.tsv: $(HANDOFF_DIR)/$(1)/$(1).odb $(HANDOFF_DIR)/$(1)/$(1).def \
    $(if $(HANDOFF_SPARE_VIEWS_$(1)),$(HANDOFF_SPARE_VIEWS_$(1))/dpu.lef) flow/spare/dump.tcl scripts/handoff/spare_list.py
	@mkdir -p $(HANDOFF_WORK)/$(1)
	DB=$(HANDOFF_DIR)/$(1)/$(1).odb OUT=$(HANDOFF_WORK)/$(1)/spares $(if $(HANDOFF_SPARE_VIEWS_$(1)),VIEWS=$(HANDOFF_SPARE_VIEWS_$(1))) \
	    $$(PNR_RUN) $$(PNR_LOG) $(HANDOFF_WORK)/$(1)/spares_dump.log flow/spare/dump.tcl > /dev/null
	python3 scripts/handoff/spare_list.py --level $(1) --cells $(HANDOFF_WORK)/$(1)/spares.cells.tsv \
	    --def $(HANDOFF_DIR)/$(1)/$(1).def --out $(HANDOFF_WORK)/$(1)/spares.tsv
	cp $(HANDOFF_WORK)/$(1)/spares.tsv $$@
endef

$(foreach level,$(HANDOFF_SPARE_LEVELS),$(eval $(call handoff_spares,$(level))))

# Scan chain descriptions of the levels in HANDOFF_SCAN_LEVELS, as the own script wrote them from the
# final layouts into HANDOFF_SCAN_DIR
HANDOFF_SCAN_LEVELS ?=
HANDOFF_SCAN_DIR ?=
HANDOFF_SCAN_KINDS := chains order unscanned spares
$(foreach level,$(HANDOFF_SCAN_LEVELS),$(foreach kind,$(HANDOFF_SCAN_KINDS), \
    $(eval $(call handoff_file,$(level),$(level)_scan_$(kind).tsv,$(HANDOFF_SCAN_DIR)/$(level)_$(kind).tsv,scan chain description (scripts/scan_chains/chains.py) on the final DEF)) \
    $(eval $(call handoff_copy,$(level),$(level)_scan_$(kind).tsv,$(HANDOFF_SCAN_DIR)/$(level)_$(kind).tsv))))

# Manifests. The partition's files are held against the top's sign-off too, which read its views.
HANDOFF_REPORTS_dpu = $(HANDOFF_SIGNOFF_dpu)/report.json $(HANDOFF_SIGNOFF_dpu_cluster)/report.json
HANDOFF_REPORTS_dpu_cluster = $(HANDOFF_SIGNOFF_dpu_cluster)/report.json

define handoff_manifest
$(HANDOFF_DIR)/$(1)/manifest.tsv: $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_FILES_$(1))) scripts/handoff/manifest.py FORCE
	python3 scripts/handoff/manifest.py $(HANDOFF_DIR)/$(1) --level $(1) $(addprefix --report ,$(HANDOFF_REPORTS_$(1))) \
	    $(if $(HANDOFF_NOTE),--note "$(HANDOFF_NOTE)") \
	    $(foreach name,$(HANDOFF_FILES_$(1)),'$(name)=$(HANDOFF_SOURCE_$(1)_$(name))=$(HANDOFF_RUN_$(1)_$(name))')
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_manifest,$(level))))

# Check of the top's views against its own timing at the ports and its layout. One session per
# corner times the top with sign-off's constraints, for its slack and the drivers' slews; a second
# times it with the views' constraints at those slews, for the figures at the pins.
HANDOFF_PORTS := clk ring_clk host_req_* host_rsp_* dram* ring_req_* ring_rsp_*

# Optimism allowed, in ps. Looked up at sign-off's slews and loads, the tables of the signed-off
# layout's views came within 0.7 ps of the top's own timing, and 2 ps stays well under the 8 ps
# hold uncertainty that every check carries.
HANDOFF_TOLERANCE ?= 2
HANDOFF_TIMING_ENV = LAYOUT=$(HANDOFF_TOP)/dpu_cluster.odb PORTS="$(HANDOFF_PORTS)"

define handoff_port_timing
$(HANDOFF_TOP_WORK)/ports_signoff_$(1).tsv: $(HANDOFF_TOP)/dpu_cluster.odb $(HANDOFF_TOP)/dpu_cluster_$(2).spef \
    $(HANDOFF_DIR)/dpu/dpu_$(1).lib scripts/handoff/port_timing.tcl $(sort $(wildcard $(HANDOFF_CONSTRAINTS_dpu_cluster)/*.sdc))
	@mkdir -p $$(@D)
	CORNER=$(2) VIEW_LIB=$(HANDOFF_DIR)/dpu/dpu_$(1).lib SPEF=$(HANDOFF_TOP)/dpu_cluster_$(2).spef \
	    SDC=$(HANDOFF_CONSTRAINTS_dpu_cluster)/func.sdc OUT=$$@ $$(HANDOFF_TIMING_ENV) \
	    $$(PNR_RUN) $$(PNR_LOG) $(HANDOFF_TOP_WORK)/ports_signoff_$(1).log scripts/handoff/port_timing.tcl > /dev/null

$(HANDOFF_TOP_WORK)/ports_pins_$(1).tsv: $(HANDOFF_TOP_WORK)/ports_signoff_$(1).tsv $(HANDOFF_TOP)/dpu_cluster_$(1).lib
	CORNER=$(2) VIEW_LIB=$(HANDOFF_DIR)/dpu/dpu_$(1).lib SPEF=$(HANDOFF_TOP)/dpu_cluster_$(2).spef \
	    SDC=$(HANDOFF_TOP_WORK)/dpu_cluster_$(1).sdc SLEWS=$$< OUT=$$@ $$(HANDOFF_TIMING_ENV) \
	    $$(PNR_RUN) $$(PNR_LOG) $(HANDOFF_TOP_WORK)/ports_pins_$(1).log scripts/handoff/port_timing.tcl > /dev/null
endef

$(foreach view,$(HANDOFF_VIEWS),$(eval $(call handoff_port_timing,$(view),$(HANDOFF_CORNER_$(view)))))

HANDOFF_COMPARE = python3 scripts/handoff/compare_views.py --tolerance $(HANDOFF_TOLERANCE) \
    --sdc $(HANDOFF_TOP)/dpu_cluster_func.sdc --report $(HANDOFF_SIGNOFF_dpu_cluster)/report.json \
    --lef $(HANDOFF_TOP)/dpu_cluster.lef --def $(HANDOFF_TOP)/dpu_cluster.def --partition-lef $(HANDOFF_DIR)/dpu/dpu.lef \
    $(foreach view,$(HANDOFF_VIEWS),--timing $(view)=$(HANDOFF_TOP_WORK)/ports_pins_$(view).tsv \
        --signoff-timing $(view)=$(HANDOFF_TOP_WORK)/ports_signoff_$(view).tsv)
HANDOFF_COMPARE_INPUTS = $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_TOP_WORK)/ports_pins_$(view).tsv \
    $(HANDOFF_TOP)/dpu_cluster_$(view).lib) $(HANDOFF_TOP)/dpu_cluster_func.sdc $(HANDOFF_TOP)/dpu_cluster.lef \
    $(HANDOFF_TOP)/dpu_cluster.def $(HANDOFF_DIR)/dpu/dpu.lef scripts/handoff/compare_views.py

$(HANDOFF_TOP_WORK)/views_check.txt: $(HANDOFF_COMPARE_INPUTS)
	$(HANDOFF_COMPARE) $(foreach view,$(HANDOFF_VIEWS),--lib $(view)=$(HANDOFF_TOP)/dpu_cluster_$(view).lib) > $@.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|views:)' $@.log; test $$status -eq 0 && mv $@.log $@

# The same check with one clock-to-output arc of the slow view made faster must fail
HANDOFF_FASTER_PIN ?= host_rsp_valid
HANDOFF_FASTER_PS ?= 5

$(HANDOFF_TOP_WORK)/views_check_faster.txt: $(HANDOFF_COMPARE_INPUTS) scripts/handoff/faster_arc.py
	python3 scripts/handoff/faster_arc.py $(HANDOFF_TOP)/dpu_cluster_slow.lib $(@D)/faster_slow.lib \
	    --pin $(HANDOFF_FASTER_PIN) --ps $(HANDOFF_FASTER_PS)
	$(HANDOFF_COMPARE) --lib slow=$(@D)/faster_slow.lib \
	    $(foreach view,typ fast,--lib $(view)=$(HANDOFF_TOP)/dpu_cluster_$(view).lib) > $@.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|views:)' $@.log; \
	    if [ $$status -eq 1 ]; then mv $@.log $@; else echo "views check: the faster arc was not caught"; exit 1; fi

.PHONY: handoff handoff-check handoff-check-faster
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/manifest.tsv) handoff-check
handoff-check: $(HANDOFF_TOP_WORK)/views_check.txt
handoff-check-faster: $(HANDOFF_TOP_WORK)/views_check_faster.txt
