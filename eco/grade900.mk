# The 900 MHz grade's bench: ECO 1's patched copy with one patch of the grade's own, which takes the
# number of clk cycles in a ring_clk cycle from the run instead of counting 8. tb/ and ECO 1's patches
# stay as they are, so that 1.0 and 1.1 keep their benches.

G900_BENCH := build/grade900
G900_BENCH_PATCH := eco/grade900_bench.patch

$(G900_BENCH)/sources.sha256: FORCE
	$(call content_stamp,patches,$(sort $(wildcard tb/*.sv tb/models/*.v)) $(ECO1_PATCHES) $(G900_BENCH_PATCH))

$(G900_BENCH)/sources.done: $(G900_BENCH)/sources.sha256 $(ECO1)/sources.done
	rm -rf $(G900_BENCH)/tb
	cp -r $(ECO1)/tb $(G900_BENCH)/
	patch -s -d $(G900_BENCH) -p1 --forward --no-backup-if-mismatch < $(G900_BENCH_PATCH)
	touch $@

.PHONY: grade900-sources
grade900-sources: $(G900_BENCH)/sources.done

signoff-level-dpu_900 early-dpu_900: $(G900_BENCH)/sources.done

# Bad input: the clear made to keep the event of its own cycle, as a counter that is reloaded instead
# of cleared would. The grade's bench must fail its clear run on it. The run's name is its own, so no
# pending row of dpu_900 covers it.
G900_BAD := build/grade900-bad
G900_BAD_CASE := tests/cases/clear_keeps_event.patch

.PHONY: grade900-bench-bad-input
grade900-bench-bad-input: $(G900_BENCH)/sources.done
	rm -rf $(G900_BAD)
	mkdir -p $(G900_BAD)
	cp -r $(ECO1)/rtl $(G900_BAD)/
	patch -s -d $(G900_BAD) -p1 --forward --no-backup-if-mismatch < $(G900_BAD_CASE)
	sed 's|"$(ECO1)/rtl/|"$(G900_BAD)/rtl/|' designs/dpu_900.json > $(G900_BAD)/dpu_900.json
	grep -q '"$(G900_BAD)/rtl/dpu_csr.sv"' $(G900_BAD)/dpu_900.json
	sed -e 's|^design = .*|design = "$(G900_BAD)/dpu_900.json"|' -e '/^include = /a name = "dpu_900_bad_clear"' \
	    signoff/dpu_900.toml > $(G900_BAD)/dpu_900.toml
	signoff run $(G900_BAD)/dpu_900.toml --only design,bench --out $(G900_BAD)/signoff > $(G900_BAD)/signoff.log 2>&1 || true
	@log=$(G900_BAD)/signoff/bench/run.test=clear.log; \
	    if grep -q '^BENCH FAIL clear' $$log && grep -q 'expected .* with an event every cycle' $$log; then \
	        grep -m 3 '^ERROR' $$log; grep '^BENCH' $$log; echo "grade900-bench-bad-input: the clear run fails, as it must"; \
	    else \
	        echo "grade900-bench-bad-input: the clear run did not fail on a clear that keeps its cycle's event"; exit 1; \
	    fi

# The grade's bench on ECO 1's RTL at 1.25 ns against the locked bench: every run must print the same
# lines and end the same way. Only the simulator's closing report, which names the files, is left out.
G900_AT_125 := build/grade900-at-1.25

.PHONY: grade900-bench-at-1.25
grade900-bench-at-1.25: $(G900_BENCH)/sources.done
	rm -rf $(G900_AT_125)
	mkdir -p $(G900_AT_125)
	sed 's|"$(ECO1)/tb/|"$(G900_BENCH)/tb/|' designs/dpu_eco1.json > $(G900_AT_125)/dpu_eco1.json
	test "$$(grep -c '"$(G900_BENCH)/tb/' $(G900_AT_125)/dpu_eco1.json)" -ge 4
	sed -e 's|^design = .*|design = "$(G900_AT_125)/dpu_eco1.json"|' -e '/^include = /a name = "dpu_eco1_grade_bench"' \
	    signoff/dpu_eco1.toml > $(G900_AT_125)/dpu_eco1.toml
	signoff run signoff/dpu_eco1.toml --only design,bench --out $(G900_AT_125)/locked > $(G900_AT_125)/locked.log 2>&1
	signoff run $(G900_AT_125)/dpu_eco1.toml --only design,bench --out $(G900_AT_125)/patched > $(G900_AT_125)/patched.log 2>&1
	@count=0; for log in $(G900_AT_125)/locked/bench/run.*.log; do \
	    other=$(G900_AT_125)/patched/bench/$$(basename $$log); \
	    grep -v '^- ' $$log > $(G900_AT_125)/locked.lines; grep -v '^- ' $$other > $(G900_AT_125)/patched.lines; \
	    if [ ! -s "$$other" ] || ! cmp -s $(G900_AT_125)/locked.lines $(G900_AT_125)/patched.lines; then \
	        echo "grade900-bench-at-1.25: $$(basename $$log .log) differs"; exit 1; fi; \
	    echo "$$(basename $$log .log): $$(grep -c . $$log) lines alike, $$(grep '^BENCH' $$log)"; count=$$((count + 1)); \
	done; test $$count -eq 12 && echo "grade900-bench-at-1.25: $$count runs alike"
