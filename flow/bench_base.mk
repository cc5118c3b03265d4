# STATUS.core_reset runs of the testbench on release 1.2's RTL, out of ci
#
# Release 1.2 set core_reset after both resets with rst_n released first, so
# every run here must fail, each with at least one STATUS check among its
# failures. Its ID reads 0x42534301, and that check fails as well.

ifndef SIM_BENCH_BUILD
include tools/bench_sim.mk
endif

BENCH_BASE := $(BUILD)/bench_base
BENCH_BASE_COMMIT := 0ff0a3d
BENCH_BASE_TESTS := reset_order core_reset_alone core_reset_resend core_reset_leftover
BENCH_BASE_MODELS := $(wildcard tb/models/*.sv) $(wildcard tests/models/*.sv)
BENCH_BASE_PERIOD := 0.9042
BENCH_BASE_TIMEOUT := 300

BENCH_BASE_BUILD = $(subst @TOP@,bsc_tb,$(subst @DIR@,$(BENCH_BASE)/obj,$(subst @FILES@,$(BENCH_BASE)/bench.f,\
    $(SIM_BENCH_BUILD))))
BENCH_BASE_RUN = timeout $(BENCH_BASE_TIMEOUT) $(subst @DIR@,$(BENCH_BASE)/obj,$(SIM_BENCH_RUN)) +max_errors=100 \
    +period_ns=$(BENCH_BASE_PERIOD)

.PHONY: bench-base

bench-base:
	@git cat-file -e '$(BENCH_BASE_COMMIT)^{commit}' 2>/dev/null || { echo "bench-base: commit" \
	    "$(BENCH_BASE_COMMIT) (release 1.2) is not in this clone's history, so its RTL cannot be extracted"; exit 1; }
	rm -rf $(BENCH_BASE)
	mkdir -p $(BENCH_BASE)
	git archive $(BENCH_BASE_COMMIT) rtl | tar -x -C $(BENCH_BASE)

# The testbench imports the revision package, which release 1.2 does not have
	cp rtl/bsc_revision_pkg.sv $(BENCH_BASE)/rtl/
	sed 's|^rtl/|$(BENCH_BASE)/rtl/|' tb/bench.f > $(BENCH_BASE)/bench.f
	printf '%s\n' $(BENCH_BASE_MODELS) >> $(BENCH_BASE)/bench.f
	$(BENCH_BASE_BUILD) > $(BENCH_BASE)/build.log 2>&1 || { tail -20 $(BENCH_BASE)/build.log; \
	    echo "bench-base: the testbench did not build on release 1.2's RTL"; exit 1; }

	@missed=0; for test in $(BENCH_BASE_TESTS); do \
	    log=$(BENCH_BASE)/$$test.log; status=0; \
	    $(BENCH_BASE_RUN) +test=$$test > $$log 2>&1 || status=$$?; \
	    echo "bench-base: $$test (exit $$status), failed checks:"; \
	    { grep '^ERROR' $$log || true; } | sed -E 's/^ERROR at [0-9.]+ ns, clk cycle [0-9]+: //' | sort | uniq -c; \
	    if grep -q '^BENCH PASS' $$log; then echo "bench-base: $$test PASSED on release 1.2"; missed=1; \
	    elif ! grep -q '^BENCH FAIL' $$log; then echo "bench-base: $$test ended without a verdict"; missed=1; \
	    elif ! grep -q '^ERROR.*STATUS reads' $$log; then echo "bench-base: $$test failed on no STATUS check"; missed=1; \
	    fi; \
	done; \
	if [ $$missed -ne 0 ]; then echo "bench-base: FAIL"; exit 1; fi; \
	echo "bench-base: every run failed on release 1.2 as expected"
