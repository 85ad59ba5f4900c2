# Partition dpu, spare cells: trial of a metal-only change on a copy of release 1.4's routed partition,
# and its sign-off run. Nothing of it is released.

SPARE_TRIAL := build/spare_trial
SPARE_TRIAL_START := $(addprefix $(DPU_SPARE_BUILD)/,6_final.odb 6_final.def 6_final.spef)
SPARE_TRIAL_CHECKS := frozen,rtl,equiv,structure,drc,lvs,routing,parasitics,slack,clocks,electrical

# Copy of the routed partition
$(SPARE_TRIAL)/start/6_final.odb $(SPARE_TRIAL)/start/6_final.def $(SPARE_TRIAL)/start/6_final.spef &: $(SPARE_TRIAL_START)
	rm -rf $(SPARE_TRIAL)/start
	mkdir -p $(SPARE_TRIAL)/start
	cp $(SPARE_TRIAL_START) $(SPARE_TRIAL)/start/

# Change, final database, netlist and parasitics
$(SPARE_TRIAL)/change.sha256: $(SPARE_TRIAL)/start/6_final.odb FORCE
	$(call content_stamp,"$$($(PNR) --version)" threads=$(THREADS),$(SPARE_TRIAL)/start/6_final.odb \
	    $(SPARE_TRIAL)/start/6_final.spef $(DPU_SPARE_CONSTRAINTS) $(DPU_SPARE_SETUP) flow/spare/spare.tcl \
	    flow/dpu_spare/metal_trial.tcl)

$(SPARE_TRIAL)/6_final.odb $(SPARE_TRIAL)/6_final.def $(SPARE_TRIAL)/6_final.v $(SPARE_TRIAL)/6_final.spef &: \
    $(SPARE_TRIAL)/change.sha256
	$(PNR_RUN) $(PNR_LOG) $(SPARE_TRIAL)/change.log flow/dpu_spare/metal_trial.tcl > /dev/null
	@grep -h '^metal_trial:' $(SPARE_TRIAL)/change.log
	@cat $(SPARE_TRIAL)/reports/trial_start.scenes.txt $(SPARE_TRIAL)/reports/6_final.scenes.txt

$(SPARE_TRIAL)/6_final.gds: $(SPARE_TRIAL)/6_final.def flow/lib/stream.py
	klayout -zz -rd def_file=$(SPARE_TRIAL)/6_final.def -rd gds_file=$@ -rd top=dpu -rd tech=$(DPU_KIT)/KLayout/asap7.lyt \
	    -rd lefs="$(DPU_KIT_LEFS)" -rd cells="$(DPU_KIT_GDS)" -rd allow_empty='fake.*' -r flow/lib/stream.py \
	    > $(SPARE_TRIAL)/gds.log 2>&1; status=$$?; grep '^stream:' $(SPARE_TRIAL)/gds.log; exit $$status

# Sign-off of the copy against the 1.4 database. With --only the verdict is PARTIAL, so the target
# fails on any check that fails or cannot run.
signoff-spare_trial: $(SPARE_TRIAL)/6_final.gds $(SPARE_TRIAL)/6_final.def
	signoff run signoff/dpu_spare_trial.toml --only $(SPARE_TRIAL_CHECKS) -j $(SIGNOFF_JOBS) \
	    --out build/signoff/spare_trial > $(SPARE_TRIAL)/signoff.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|ERROR|N/A|OPEN) ' $(SPARE_TRIAL)/signoff.log; tail -1 $(SPARE_TRIAL)/signoff.log; \
	    if grep -qE '^(FAIL|ERROR) ' $(SPARE_TRIAL)/signoff.log; then exit 1; fi; exit $$status

.PHONY: spare-trial-copy spare-trial spare-trial-gds signoff-spare_trial
spare-trial-copy: $(SPARE_TRIAL)/start/6_final.odb
spare-trial: $(SPARE_TRIAL)/6_final.odb
spare-trial-gds: $(SPARE_TRIAL)/6_final.gds
