# Mutants of the solver's clock-gate enables on the RTL testbench
#
# These stay out of ci and signoff. Each mutant is built on its own and run
# through the design's twelve bench runs.

include tools/bench_sim.mk

MUTANTS := $(BUILD)/mutants
MUTANTS_THREADS := 4
MUTANTS_TIMEOUT := 120
MUTANTS_BAD_CASES := tests/cases/bad_mutants

MUTANTS_GATES = $(PYTHON) tests/mutants/solver_gates.py --design designs/bsc.json --source rtl/bsc_solver.sv \
    --models $(RTL_MODELS) --build '$(SIM_BENCH_BUILD)' --run '$(SIM_BENCH_RUN)' \
    --jobs $(THREADS) --timeout $(MUTANTS_TIMEOUT)

.PHONY: mutants-gates mutants-gates-bad

# Builds take THREADS jobs and the runs go THREADS at a time
mutants-gates mutants-gates-bad: private THREADS := $(MUTANTS_THREADS)
mutants-gates mutants-gates-bad: private SIM_BENCH_THREADS = $(THREADS)

mutants-gates:
	mkdir -p $(MUTANTS)
	$(SIM_VERSION) > $(MUTANTS)/sim_version.txt
	time $(MUTANTS_GATES) --out $(MUTANTS)/solver_gates 2>&1 | tee $(MUTANTS)/solver_gates.log

# The script must stop with exit 2 on a mutant whose original text is not in
# the file, before anything is built, and with exit 1 on a mutant whose
# outcome is not the one the table expects
mutants-gates-bad:
	@rm -rf $(MUTANTS)/bad; mkdir -p $(MUTANTS)/bad
	@status=0; $(MUTANTS_GATES) --table $(MUTANTS_BAD_CASES)/missing_text.json --out $(MUTANTS)/bad/missing_text \
	    > $(MUTANTS)/bad/missing_text.log 2>&1 || status=$$?; cat $(MUTANTS)/bad/missing_text.log; \
	    if [ $$status -ne 2 ]; then echo "mutants-gates-bad: missing text: expected exit 2, got $$status"; exit 1; fi
	@grep -F "open: the original text occurs 0 times" $(MUTANTS)/bad/missing_text.log > /dev/null
	@test ! -e $(MUTANTS)/bad/missing_text/reference || { echo "mutants-gates-bad: missing text: a build ran"; exit 1; }
	@status=0; $(MUTANTS_GATES) --table $(MUTANTS_BAD_CASES)/wrong_outcome.json --out $(MUTANTS)/bad/wrong_outcome \
	    > $(MUTANTS)/bad/wrong_outcome.log 2>&1 || status=$$?; tail -8 $(MUTANTS)/bad/wrong_outcome.log; \
	    if [ $$status -ne 1 ]; then echo "mutants-gates-bad: wrong outcome: expected exit 1, got $$status"; exit 1; fi
	@grep -E "^open +survived .*NOT AS EXPECTED" $(MUTANTS)/bad/wrong_outcome/summary.txt > /dev/null
	@echo "mutants-gates-bad: the script failed on each bad table as expected"

# Mutants that hold the solver's gates open change no function, so the bench
# cannot see them. Each one's synthesized top goes through the power
# estimate's sustained window, and the gated-clock check must fail on it:
# drain_stuck keeps all six gates open after the first pass, and open ties
# their enable high, so synthesis drops the gates and the check finds none.
GATES_OPEN := $(MUTANTS)/open_power
GATES_OPEN_EXIT_drain_stuck := 1
GATES_OPEN_LINE_drain_stuck := ^gated clocks: FAIL, 0 pins .*, 6 gates open
GATES_OPEN_EXIT_open := 2
GATES_OPEN_LINE_open := ^gated clocks: $(POWER_SUSTAINED): no clock gate matches u_solver

.PHONY: gated-clocks-open

gated-clocks-open: gated-clocks-open-drain_stuck gated-clocks-open-open

gated-clocks-open-%: $(CHAIN_VIEWS) $(POWER_CHAIN_NETLIST)
	rm -rf $(GATES_OPEN)/$*; mkdir -p $(GATES_OPEN)/$*
	$(MUTANTS_GATES) --apply $* --out $(GATES_OPEN)
	$(MAKE) --no-print-directory TOP=$(GATES_OPEN)/$*/bsc \
	    TOP_RTL="$$($(PYTHON) flow/top/rtl_top.py $(TOP_NAME) --rtl $(GATES_OPEN)/$*/rtl --package bsc_pkg.sv --package bsc_revision_pkg.sv \
	    --block $(CHAIN_TOP) | tr "\n" " ")" $(GATES_OPEN)/$*/bsc/synth/$(TOP_NAME).v
	$(MAKE) --no-print-directory POWER=$(GATES_OPEN)/$*/power \
	    POWER_TOP_NETLIST=$(abspath $(GATES_OPEN)/$*/bsc/synth/$(TOP_NAME).v) \
	    POWER_BENCH="$(patsubst rtl/%,$(GATES_OPEN)/$*/rtl/%,$(BENCH_RTL)) $(BENCH_TB) $(RTL_MODELS) \
	    tests/power/bsc_power_tb.sv" $(GATES_OPEN)/$*/power/$(POWER_SUSTAINED)_power.log
	@status=0; $(PYTHON) flow/power/gated_clocks.py --runs $(POWER_SUSTAINED) --scope $(POWER_SCOPE) \
	    $(GATED_CLOCKS_IDLE) --dump '$(GATES_OPEN)/$*/power/{run}_gated.txt' \
	    --saif '$(GATES_OPEN)/$*/power/{run}.saif' > $(GATES_OPEN)/$*/gated.log 2>&1 || status=$$?; \
	    grep -E "^FAIL|^gated clocks" $(GATES_OPEN)/$*/gated.log; \
	    if [ $$status -ne $(GATES_OPEN_EXIT_$*) ]; then \
	    echo "gated-clocks-open: mutant $* gave exit $$status, not $(GATES_OPEN_EXIT_$*)"; exit 1; fi
	@grep -qE "$(GATES_OPEN_LINE_$*)" $(GATES_OPEN)/$*/gated.log || \
	    { echo "gated-clocks-open: mutant $* did not fail as expected"; exit 1; }
	@echo "gated-clocks-open: the gated-clock check fails on mutant $*"

# The mutant that ties lane 0's test enable low is invisible to the bench,
# which never shifts. Its top is laid out on its own, and the scan shift
# simulation of its final netlist must fail.
SCAN_MUTANT := $(MUTANTS)/scan_power
SCAN_MUTANT_TOP := $(SCAN_MUTANT)/scan_lane0/bsc

.PHONY: scan-sim-mutant

scan-sim-mutant: finish-chain finish-top
	rm -rf $(SCAN_MUTANT); mkdir -p $(SCAN_MUTANT)
	$(MUTANTS_GATES) --apply scan_lane0 --out $(SCAN_MUTANT)
	$(MAKE) --no-print-directory TOP=$(SCAN_MUTANT_TOP) \
	    TOP_RTL="$$($(PYTHON) flow/top/rtl_top.py $(TOP_NAME) --rtl $(SCAN_MUTANT)/scan_lane0/rtl --package bsc_pkg.sv --package bsc_revision_pkg.sv \
	    --block $(CHAIN_TOP) | tr "\n" " ")" $(SCAN_MUTANT_TOP)/final.odb > $(SCAN_MUTANT)/layout.log 2>&1
	@status=0; $(MAKE) --no-print-directory SCAN_TOP_NETLIST=$(SCAN_MUTANT_TOP)/final.v VERIFY=$(SCAN_MUTANT)/verify \
	    scan-sim-top > $(SCAN_MUTANT)/scan.log 2>&1 || status=$$?; grep -E "^FAIL|^scan shift:" $(SCAN_MUTANT)/scan.log; \
	    if [ $$status -eq 0 ]; then echo "scan-sim-mutant: the shift passed with lane 0's gate shut"; exit 1; fi
	@grep -q "^FAIL scan shift chain" $(SCAN_MUTANT)/scan.log || \
	    { echo "scan-sim-mutant: the shift did not fail on a chain"; exit 1; }
	@echo "scan-sim-mutant: the scan shift simulation fails on mutant scan_lane0"
