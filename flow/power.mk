# Power estimate of the sustained workload and the power virus on the
# synthesized netlists, at the typical corner

POWER := $(BUILD)/power

# A run is named TEST_sTAG after the testbench run and the symbol tag whose
# first accepted transfer opens its window. Tag 4 comes after the first pilot
# symbol and its commit in both runs. At a transfer every cycle the window of
# 8,192 cycles holds exactly that symbol.
POWER_SUSTAINED := workload_s4
POWER_VIRUS := virus_s4
POWER_RUNS := $(POWER_SUSTAINED) $(POWER_VIRUS)
POWER_REPORTS = $(foreach run,$(POWER_RUNS),$(POWER)/$(run)_power.log)
POWER_WINDOW_CYCLES := 8192
POWER_SCOPE := bsc_power_tb/tb/dut

# Limits of the estimate
POWER_MIN_SHARE := 0.95
POWER_RATIO := 1.2
POWER_INPUT_ACTIVITY := 0.1

# The two runs go side by side, with two threads each
POWER_THREADS := 2

# The netlists are taken as they stand. Naming them by their full path keeps
# make from rerunning the synthesis and the partition layout behind the top's
# views.
POWER_CHAIN_NETLIST = $(abspath $(CHAIN_NETLIST))
POWER_TOP_NETLIST = $(abspath $(TOP_NETLIST))
POWER_NETLISTS = $(POWER_CHAIN_NETLIST) $(POWER_TOP_NETLIST)
POWER_BENCH := $(if $(wildcard tb/bench.f),$(shell cat tb/bench.f)) $(wildcard tb/models/*.sv) tests/power/bsc_power_tb.sv

.PHONY: power-estimate power-estimate-bad
.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER)/$(run).vcd $(POWER)/$(run).saif)

power-estimate:
	$(MAKE) --no-print-directory -j 2 $(POWER_REPORTS)
	$(PYTHON) flow/power/summary.py --build $(POWER) --sustained $(POWER_SUSTAINED) \
	    --virus $(POWER_VIRUS) --min-share $(POWER_MIN_SHARE) --ratio $(POWER_RATIO) \
	    --json $(POWER)/summary.json | tee $(POWER)/summary.txt

$(POWER_NETLISTS):
	@echo "power: $@ is missing, synthesize both levels first"
	@exit 1

# Testbench run with a dump over the window
$(POWER)/bench.f: tb/bench.f flow/power.mk
	mkdir -p $(@D)
	printf '%s\n' $(POWER_BENCH) > $@
	$(SIM_VERSION) > $(POWER)/sim_version.txt

$(POWER)/%.vcd: private SIM_THREADS := $(POWER_THREADS)
$(POWER)/%.vcd: $(POWER)/bench.f $(POWER_BENCH) tools/tools.mk
	status=0; $(subst @TOP@,bsc_power_tb,$(subst @FILES@,$<,$(SIM_DUMP_RUN))) +dump=$@ \
	    +test=$(word 1,$(subst _s, ,$*)) +window_symbol=$(word 2,$(subst _s, ,$*)) +window_cycles=$(POWER_WINDOW_CYCLES) \
	    > $(POWER)/$*_sim.log 2>&1 || status=$$?; echo "simulator exit $$status" >> $(POWER)/$*_sim.log
	@grep -q '^POWER WINDOW END' $(POWER)/$*_sim.log || { tail -5 $(POWER)/$*_sim.log; \
	    echo "power: run $* ended before its window closed"; exit 1; }

# Activity of every register, clock gate and SRAM output of the netlists
$(POWER)/%.saif: $(POWER)/%.vcd flow/power/activity.py flow/netlist_ports.py $(POWER_NETLISTS)
	$(PYTHON) flow/power/activity.py --vcd $< --log $(POWER)/$*_sim.log \
	    --netlist $(CHAIN_TOP)=$(POWER_CHAIN_NETLIST) --netlist $(TOP_NAME)=$(POWER_TOP_NETLIST) --top $(TOP_NAME) \
	    --scope $(POWER_SCOPE) --saif $@ --pins $(POWER)/$*_pins.txt --summary $(POWER)/$*_activity.json

# Power at the typical corner. Most of the time goes into the tool's power
# report, about seven minutes for each run.
$(POWER)/%_power.log: $(POWER)/%.saif flow/power/estimate.tcl $(TOP_SDC) $(POWER_NETLISTS)
	LIBS="$(LIBS_TT)" NETLISTS="$(POWER_NETLISTS)" TOP=$(TOP_NAME) SDC=$(TOP_SDC) SAIF=$< SCOPE=$(POWER_SCOPE) \
	    PINS=$(POWER)/$*_pins.txt MIN_SHARE=$(POWER_MIN_SHARE) INPUT_ACTIVITY=$(POWER_INPUT_ACTIVITY) \
	    SRAM_CELL=fakeram_256x64 sta -no_splash -threads $(POWER_THREADS) -exit flow/power/estimate.tcl 2>&1 \
	    | grep -v '^Warning 1212' | tee $@
	@grep -q '^Total ' $@ || { echo "power: no power report for $*"; exit 1; }

# The estimate must stop on a run that never opens its window, on a dump that
# leaves registers unannotated, on a missing run and on two equal reports
POWER_BAD := $(POWER)/bad

power-estimate-bad: $(POWER)/$(POWER_SUSTAINED)_power.log
	@rm -rf $(POWER_BAD); mkdir -p $(POWER_BAD)
	@if $(MAKE) --no-print-directory POWER=$(POWER_BAD)/window \
	    $(POWER_BAD)/window/workload_s9.vcd > $(POWER_BAD)/window.log 2>&1; then \
	    echo "power-estimate-bad: a run without its window passed"; exit 1; fi
	@grep -F "power: run workload_s9 ended before its window closed" $(POWER_BAD)/window.log
	@if $(MAKE) --no-print-directory POWER=$(POWER_BAD)/arrays SIM_DUMP_ARRAYS= \
	    $(POWER_BAD)/arrays/$(POWER_SUSTAINED)_power.log > $(POWER_BAD)/arrays.log 2>&1; then \
	    echo "power-estimate-bad: a dump without the arrays passed"; exit 1; fi
	@grep -E "^state pins annotated|^power: the annotated share" $(POWER_BAD)/arrays.log
	@if $(PYTHON) flow/power/summary.py --build $(POWER_BAD)/arrays --sustained $(POWER_SUSTAINED) \
	    --virus $(POWER_VIRUS) --min-share $(POWER_MIN_SHARE) --ratio $(POWER_RATIO) \
	    > $(POWER_BAD)/missing.log 2>&1; then \
	    echo "power-estimate-bad: a missing run passed"; exit 1; fi
	@grep -F "so the run is missing" $(POWER_BAD)/missing.log
	@if $(PYTHON) flow/power/summary.py --build $(POWER) --sustained $(POWER_SUSTAINED) --virus $(POWER_SUSTAINED) \
	    --min-share $(POWER_MIN_SHARE) --ratio $(POWER_RATIO) > $(POWER_BAD)/equal.log 2>&1; then \
	    echo "power-estimate-bad: two equal reports passed"; exit 1; fi
	@grep -F "power: the virus draws 1.000 times" $(POWER_BAD)/equal.log
	@echo "power-estimate-bad: the estimate failed on each bad input as expected"
