# Runs of the testbench on release 1.2.1's RTL that must fail, out of ci
#
# Release 1.2.1 took no pilots on a carrier that had no transfer in the partial
# symbol after a core reset, and set core_reset after a register reset that
# follows a core reset. Each test here must fail on the check that its fault
# breaks: the acceptance or the ramps of the pass after the partial symbol, or
# a STATUS read. The RTL keeps its own revision package, so the ID reads
# 0x42534302 there and the testbench expects that value too.

ifndef SIM_BENCH_BUILD
include tools/bench_sim.mk
endif

BENCH_BASE := $(BUILD)/bench_base
BENCH_BASE_COMMIT := a781897
BENCH_BASE_PASS_TESTS := reset_symbol reset_one_carrier
BENCH_BASE_STATUS_TESTS := core_reset_then_reg_reset
BENCH_BASE_PASS_CHECK := : (accepted chains [01]+, expected [01]+ from the noise-free channels|chain [0-7] ramp field [0-2] is )
BENCH_BASE_STATUS_CHECK := STATUS reads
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
	    "$(BENCH_BASE_COMMIT) (release 1.2.1) is not in this clone's history, so its RTL cannot be extracted"; exit 1; }
	rm -rf $(BENCH_BASE)
	mkdir -p $(BENCH_BASE)
	git archive $(BENCH_BASE_COMMIT) rtl | tar -x -C $(BENCH_BASE)
	sed 's|^rtl/|$(BENCH_BASE)/rtl/|' tb/bench.f > $(BENCH_BASE)/bench.f
	printf '%s\n' $(BENCH_BASE_MODELS) >> $(BENCH_BASE)/bench.f
	$(BENCH_BASE_BUILD) > $(BENCH_BASE)/build.log 2>&1 || { tail -20 $(BENCH_BASE)/build.log; \
	    echo "bench-base: the testbench did not build on release 1.2.1's RTL"; exit 1; }

	@missed=0; for test in $(BENCH_BASE_PASS_TESTS) $(BENCH_BASE_STATUS_TESTS); do \
	    case " $(BENCH_BASE_STATUS_TESTS) " in \
	        *" $$test "*) check='$(BENCH_BASE_STATUS_CHECK)'; what='STATUS read';; \
	        *) check='$(BENCH_BASE_PASS_CHECK)'; what='pass acceptance or ramp check';; \
	    esac; \
	    log=$(BENCH_BASE)/$$test.log; status=0; \
	    $(BENCH_BASE_RUN) +test=$$test > $$log 2>&1 || status=$$?; \
	    echo "bench-base: $$test (exit $$status), failed checks:"; \
	    { grep '^ERROR' $$log || true; } | sed -E 's/^ERROR at [0-9.]+ ns, clk cycle [0-9]+: //' | sort | uniq -c; \
	    if grep -q '^BENCH PASS' $$log; then echo "bench-base: $$test PASSED on release 1.2.1"; missed=1; \
	    elif ! grep -q '^BENCH FAIL' $$log; then echo "bench-base: $$test ended without a verdict"; missed=1; \
	    elif ! grep -Eq "^ERROR.*$$check" $$log; then echo "bench-base: $$test failed on no $$what"; missed=1; \
	    fi; \
	done; \
	if [ $$missed -ne 0 ]; then echo "bench-base: FAIL"; exit 1; fi; \
	echo "bench-base: every run failed on release 1.2.1 as expected"
