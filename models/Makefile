# Murphi models of the working memory protocol

BUILD := ../build/model
MODELS := wmem_messages wmem_pipeline wmem_pipeline_odd
THREADS := 4
TIME_LIMIT := 300

.PHONY: all model clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

model: all

$(BUILD):
	mkdir -p $@

# The model checker comes from the distribution's package when it is missing.
RUMUR := $(shell command -v rumur 2>/dev/null)

$(BUILD)/%.c: %.m | $(BUILD)
	@if [ -z "$(RUMUR)" ]; then apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q rumur; fi
	rumur --threads $(THREADS) --output $@ $<

# The pipeline model again with three threads and a reissue of 3, an odd round, on one bank and without
# the DMA. Every constant must be found, so that a renamed one stops the build.
ODD_CONSTANTS := THREADS=3 REISSUE=3 BANKS=1 USE_DMA=false MAX_LOSSES=5

$(BUILD)/wmem_pipeline_odd.m: wmem_pipeline.m Makefile | $(BUILD)
	cp $< $@.tmp
	for setting in $(ODD_CONSTANTS); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;$$/  $$name: $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;$$" $@.tmp || { echo "$$name not set in $@"; exit 1; }; \
	done
	mv $@.tmp $@

$(BUILD)/wmem_pipeline_odd.c: $(BUILD)/wmem_pipeline_odd.m
	@if [ -z "$(RUMUR)" ]; then apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q rumur; fi
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error, and timeout does so past the limit.
$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -3 $@

clean:
	rm -rf $(BUILD)
