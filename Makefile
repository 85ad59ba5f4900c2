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
-include scripts/tap.mk
-include scripts/targets.mk
-include scripts/flat_ports.mk
-include scripts/scan_chains.mk
-include scripts/handoff.mk

# Sign-off of release 1.0, ECO 1, the 900 MHz grade, the compact outline with and without spare cells and ECO 2
# from a clean checkout: each level's flow to GDS
# and views, its whole run of the sign-off command with the figures recorded, then every own script
# on each release's layouts (scripts/signoff.sh). A level passes only on the verdict SIGNOFF PASS.
SIGNOFF_JOBS := 8
SIGNOFF_RUN := build/signoff-run
SIGNOFF_LEVELS := dpu dpu_cluster dpu_eco1 dpu_cluster_eco1 dpu_900 dpu_cluster_900 dpu_compact dpu_cluster_compact
SIGNOFF_LEVELS += dpu_spare dpu_cluster_spare dpu_eco2 dpu_cluster_eco2
SIGNOFF_SCRIPTS := scan-shift-dpu scan-shift-dpu_cluster reset-xcheck-dpu reset-xcheck-dpu_cluster bist-sim tap-sim \
    scan-chains flat-timing slvt-share hold-buffers idle-power ir-sum clock-tree clock-slew

.PHONY: signoff $(addprefix signoff-level-,$(SIGNOFF_LEVELS))
signoff:
	@mkdir -p $(SIGNOFF_RUN)
	@git rev-parse HEAD > $(SIGNOFF_RUN)/commit; git status --porcelain > $(SIGNOFF_RUN)/changes
	@SIGNOFF_RUN=$(SIGNOFF_RUN) SIGNOFF_SCRIPTS="$(SIGNOFF_SCRIPTS)" scripts/signoff.sh

# The 900 MHz grade alone, with the 1.0 layouts that give its footprint
.PHONY: signoff-900
signoff-900:
	@mkdir -p $(SIGNOFF_RUN)
	@git rev-parse HEAD > $(SIGNOFF_RUN)/commit; git status --porcelain > $(SIGNOFF_RUN)/changes
	@SIGNOFF_SET=grade SIGNOFF_RUN=$(SIGNOFF_RUN) SIGNOFF_SCRIPTS="$(SIGNOFF_SCRIPTS)" scripts/signoff.sh

# The compact outline alone, with the 1.0 layouts that give its pin order
.PHONY: signoff-compact
signoff-compact:
	@mkdir -p $(SIGNOFF_RUN)
	@git rev-parse HEAD > $(SIGNOFF_RUN)/commit; git status --porcelain > $(SIGNOFF_RUN)/changes
	@SIGNOFF_SET=compact SIGNOFF_RUN=$(SIGNOFF_RUN) SIGNOFF_SCRIPTS="$(SIGNOFF_SCRIPTS)" scripts/signoff.sh

# The spare cells alone, with the compact layouts that are their [frozen] start
.PHONY: signoff-spare
signoff-spare:
	@mkdir -p $(SIGNOFF_RUN)
	@git rev-parse HEAD > $(SIGNOFF_RUN)/commit; git status --porcelain > $(SIGNOFF_RUN)/changes
	@SIGNOFF_SET=spare SIGNOFF_RUN=$(SIGNOFF_RUN) SIGNOFF_SCRIPTS="$(SIGNOFF_SCRIPTS)" scripts/signoff.sh

# ECO 2 alone, with release 1.4's layouts that are its [frozen] start
.PHONY: signoff-eco2
signoff-eco2:
	@mkdir -p $(SIGNOFF_RUN)
	@git rev-parse HEAD > $(SIGNOFF_RUN)/commit; git status --porcelain > $(SIGNOFF_RUN)/changes
	@SIGNOFF_SET=eco2 SIGNOFF_RUN=$(SIGNOFF_RUN) SIGNOFF_SCRIPTS="$(SIGNOFF_SCRIPTS)" scripts/signoff.sh

signoff-level-dpu: signoff/dpu.toml
signoff-level-dpu_cluster: signoff/dpu_cluster.toml
signoff-level-dpu_eco1: signoff/dpu_eco1.toml
signoff-level-dpu_cluster_eco1: signoff/dpu_cluster_eco1.toml
signoff-level-dpu_900: signoff/dpu_900.toml
signoff-level-dpu_cluster_900: signoff/dpu_cluster_900.toml
signoff-level-dpu_compact: signoff/dpu_compact.toml
signoff-level-dpu_cluster_compact: signoff/dpu_cluster_compact.toml
signoff-level-dpu_spare: signoff/dpu_spare.toml
signoff-level-dpu_cluster_spare: signoff/dpu_cluster_spare.toml
signoff-level-dpu_eco2: signoff/dpu_eco2.toml
signoff-level-dpu_cluster_eco2: signoff/dpu_cluster_eco2.toml
$(addprefix signoff-level-,$(SIGNOFF_LEVELS)):
	@mkdir -p $(SIGNOFF_RUN)
	@signoff run signoff/$(@:signoff-level-%=%).toml -j $(SIGNOFF_JOBS) --record > $(SIGNOFF_RUN)/$@.log 2>&1; \
	    verdict=$$(tail -1 $(SIGNOFF_RUN)/$@.log); echo "signoff: $$verdict"; \
	    case "$$verdict" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac

# ECO 1 on the 1.0 databases
include eco/eco1.mk

# The 900 MHz grade's bench
include eco/grade900.mk

# The own scripts on the 900 MHz grade
include scripts/grade900.mk

# The own scripts and floorplan checks on the compact outline
include scripts/compact.mk
-include scripts/floorplan_compact.mk

# The own scripts, floorplan checks and hand-off of the spare cells
-include scripts/spare.mk

# The 900 MHz grade, on the patched copies of ECO 1
include flow/dpu_900.mk
-include flow/dpu_cluster_900.mk

# The compact outline, on the patched copies of ECO 1
include flow/dpu_compact.mk
-include flow/dpu_cluster_compact.mk

# The compact outline with spare cells, built again from the patched copies of ECO 1
include flow/dpu_spare.mk
-include flow/dpu_cluster_spare.mk

# ECO 2 on release 1.4: the patched copies, both levels laid out again, their own scripts and hand-off
include eco/eco2.mk
include flow/dpu_eco2.mk
-include flow/dpu_cluster_eco2.mk
-include scripts/eco2.mk

# Every landing: the test command of the README
.PHONY: ci
ci:
	scripts/ci.sh
