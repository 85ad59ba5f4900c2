# ECO 2 on release 1.4: the store-write bound in the working memory, the ring hold-off through
# ring_rst_n and the BIST status through rst_n. The RTL, the bench and ECO 1's patches stay as they
# are; ECO 2's RTL and bench patches are applied after ECO 1's to copies. The mend adds logic to the
# partition's memory stage and to the top, so both levels are laid out again from synthesis by
# release 1.4's stages (flow/dpu_eco2.mk, flow/dpu_cluster_eco2.mk).

ECO2 := build/eco2
ECO2_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco2_rtl.patch eco/eco2_bench.patch
ECO2_DPU_RTL := $(addprefix $(ECO2)/,$(DPU_RTL))
ECO2_CLUSTER_RTL := $(addprefix $(ECO2)/,$(DPU_CLUSTER_RTL))

# Patched copies of the RTL and the bench
$(ECO2)/sources.sha256: FORCE
	$(call content_stamp,patches,$(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)) $(ECO2_PATCHES))

$(ECO2)/sources.done: $(ECO2)/sources.sha256
	rm -rf $(ECO2)/rtl $(ECO2)/tb
	cp -r rtl tb $(ECO2)/
	for patch in $(ECO2_PATCHES); do patch -s -d $(ECO2) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

.PHONY: eco2-sources
eco2-sources: $(ECO2)/sources.done

# Design descriptions and sign-off configurations of the ECO, written from release 1.4's. They are
# written on request only: 1.4's top configuration is rewritten by its flow on every run, and a rule
# from it would start that flow from any sign-off run of the ECO.
ECO2_CONFIGS := designs/dpu_eco2.json designs/dpu_cluster_eco2.json signoff/dpu_eco2.toml signoff/dpu_cluster_eco2.toml

.PHONY: eco2-configs eco2-configs-check
eco2-configs:
	python3 eco/eco2_config.py

# The committed descriptions and configurations are the generator's output
eco2-configs-check:
	python3 eco/eco2_config.py
	git diff --exit-code -- $(ECO2_CONFIGS) && echo "eco2-configs-check: the committed files are the generator's"
