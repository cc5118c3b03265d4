# Power estimate of the sustained workload and the power virus on the
# synthesized netlists, at the slow corner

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
# The RTL comes from the design's own module tree, since the testbench's file
# list predates the revision byte's module, and the testbench files from that list
BENCH_RTL := $(shell $(PYTHON) flow/rtl_files.py bsc --package bsc_pkg.sv --package bsc_revision_pkg.sv)
BENCH_TB := $(filter-out rtl/%,$(if $(wildcard tb/bench.f),$(shell cat tb/bench.f)))
# Cell models for the RTL: the testbench's, and the revision byte's tie cells
RTL_MODELS := $(wildcard tb/models/*.sv) $(wildcard tests/models/*.sv)
POWER_BENCH := $(BENCH_RTL) $(BENCH_TB) $(RTL_MODELS) tests/power/bsc_power_tb.sv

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

# Power at the slow corner. Most of the time goes into the tool's power
# report, about seven minutes for each run.
$(POWER)/%_power.log: $(POWER)/%.saif flow/power/estimate.tcl flow/power/gated_clocks.tcl $(TOP_SDC) $(POWER_NETLISTS)
	LIBS="$(LIBS_POWER)" NETLISTS="$(POWER_NETLISTS)" TOP=$(TOP_NAME) SDC=$(TOP_SDC) SAIF=$< SCOPE=$(POWER_SCOPE) \
	    PINS=$(POWER)/$*_pins.txt MIN_SHARE=$(POWER_MIN_SHARE) INPUT_ACTIVITY=$(POWER_INPUT_ACTIVITY) \
	    SRAM_CELL=fakeram_256x64 GATED_CLOCKS=$(POWER)/$*_gated.txt CLOCK_SLEW=$(TOP_MAX_SLEW) \
	    sta -no_splash -threads $(POWER_THREADS) -exit flow/power/estimate.tcl 2>&1 \
	    | grep -v '^Warning 1212' | tee $@
	@grep -q '^Total ' $@ || { echo "power: no power report for $*"; exit 1; }
	@grep -q '^gated clocks written ' $@ || { echo "power: no gated clock list for $*"; exit 1; }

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

# ---------------------------------------------------------------------------
# Power of the routed block, from a gate-level run of the same two windows

include tools/power_sim.mk

POWER_ROUTED := $(POWER)/routed
POWER_GATE := $(POWER)/gate
POWER_GATE_SAIFS = $(foreach run,$(POWER_RUNS),$(POWER_GATE)/$(run).saif)
POWER_GATE_WINDOWS = $(foreach run,$(POWER_RUNS),$(POWER_GATE)/$(run)_window.txt)
POWER_GATE_THREADS := 2
POWER_ROUTED_REPORTS = $(foreach run,$(POWER_RUNS),$(POWER_ROUTED)/$(run)_power.log)
POWER_PARTITIONS := 8

# The routed views are taken as they stand, named by their full path as above
POWER_ROUTED_CHAIN_NETLIST = $(abspath $(CHAIN)/final.v)
POWER_ROUTED_CHAIN_SPEF = $(abspath $(CHAIN)/final.spef)
POWER_ROUTED_TOP_NETLIST = $(abspath $(TOP)/final.v)
POWER_ROUTED_TOP_SPEF = $(abspath $(TOP)/final.spef)
POWER_ROUTED_VIEWS = $(POWER_ROUTED_CHAIN_NETLIST) $(POWER_ROUTED_CHAIN_SPEF) $(POWER_ROUTED_TOP_NETLIST) \
    $(POWER_ROUTED_TOP_SPEF)

# The partition's sign-off report, for its own power figure
POWER_SIGNOFF_REPORT = $(firstword $(wildcard \
    $(BUILD)/signoff/bsc_chain/report.json))

.PHONY: power-routed power-routed-bad
.SECONDARY: $(POWER_GATE_SAIFS) $(POWER_GATE_WINDOWS) $(POWER_ROUTED_REPORTS)

power-routed:
	$(MAKE) --no-print-directory -j 2 $(POWER_ROUTED_REPORTS)
	$(PYTHON) flow/power/routed_summary.py --build $(POWER_ROUTED) --activity $(POWER_GATE) \
	    --sustained $(POWER_SUSTAINED) --virus $(POWER_VIRUS) --min-share $(POWER_MIN_SHARE) --ratio $(POWER_RATIO) \
	    --partitions $(POWER_PARTITIONS) --sram-cell fakeram_256x64 \
	    $(if $(POWER_SIGNOFF_REPORT),--signoff $(POWER_SIGNOFF_REPORT)) \
	    --json $(POWER_ROUTED)/summary.json | tee $(POWER_ROUTED)/summary.txt

$(POWER_ROUTED_VIEWS):
	@echo "power: $@ is missing, finish the layout of both levels first"
	@exit 1

# Gate-level run of the testbench on the routed netlists, with the kit's cell
# models and without cell delays. One build serves both windows, and it is
# redone only when the content of its inputs changes.
POWER_GATE_MODELS := $(wildcard tb/models/*.sv)
POWER_GATE_BENCH = $(if $(wildcard tb/bench.f),$(shell cat tb/bench.f))
POWER_GATE_INPUTS = tb/bench.f $(filter-out $(filter-out %_pkg.sv,$(filter rtl/%,$(POWER_GATE_BENCH))),\
    $(POWER_GATE_BENCH)) $(POWER_GATE_MODELS) \
    tests/power/bsc_power_tb.sv $(POWER_ROUTED_CHAIN_NETLIST) $(POWER_ROUTED_TOP_NETLIST) \
    flow/power/gate_bench.py flow/sim_netlist.py tools/power_sim.mk tools/tools.mk

$(POWER_GATE)/inputs.sum: FORCE $(POWER_ROUTED_CHAIN_NETLIST) $(POWER_ROUTED_TOP_NETLIST)
	@$(call checksum,$@,$(POWER_GATE_INPUTS))

$(POWER_GATE)/obj/sim: private SIM_GATE_THREADS := $(POWER_GATE_THREADS)
$(POWER_GATE)/obj/sim: $(POWER_GATE)/inputs.sum
	rm -rf $(POWER_GATE)/obj
	$(PYTHON) flow/power/gate_bench.py --bench tb/bench.f --models $(POWER_GATE_MODELS) \
	    --wrapper tests/power/bsc_power_tb.sv --netlist $(POWER_ROUTED_CHAIN_NETLIST) \
	    --netlist $(POWER_ROUTED_TOP_NETLIST) --kit $(KIT_DIR) --out $(POWER_GATE)
	$(SIM_VERSION) > $(POWER_GATE)/sim_version.txt
	$(subst @TOP@,bsc_power_tb,$(subst @DIR@,$(POWER_GATE)/obj,$(subst @FILES@,$(POWER_GATE)/bench.f,\
	    $(SIM_GATE_BUILD)))) > $(POWER_GATE)/build.log 2>&1 || { tail -20 $(POWER_GATE)/build.log; \
	    echo "power: the gate-level build failed"; exit 1; }

# Tracing every pin slows the run to about seven cycles a second, so each
# window holds half a symbol and a run takes 10 to 15 minutes.
POWER_GATE_CYCLES := 4096

# Start of each window in clk cycles after the first accepted transfer of its
# symbol. The workload's first half symbol holds 464 guard bins of 2,048 on
# each carrier, the symbol's own share. The virus window starts just after its
# residual reads begin (cycle 962), so it holds 4,096 of their 5,247 cycles,
# the layer arm write at cycle 1,535 and none of the solver's idle tail.
POWER_GATE_OFFSET_$(POWER_SUSTAINED) := 0
POWER_GATE_OFFSET_$(POWER_VIRUS) := 1024

# A window is rewritten only when it changes, so that a new one reruns its
# simulation
$(POWER_GATE)/%_window.txt: FORCE
	@mkdir -p $(@D); echo "symbol $(word 2,$(subst _s, ,$*)) offset $(POWER_GATE_OFFSET_$*) cycles $(POWER_GATE_CYCLES)" \
	    > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The simulator's SAIF is cut to the window and the raw one deleted
$(POWER_GATE_SAIFS): $(POWER_GATE)/%.saif: $(POWER_GATE)/obj/sim $(POWER_GATE)/%_window.txt flow/power/gate_activity.py \
    flow/power/activity.py
	status=0; $(subst @DIR@,$(POWER_GATE)/obj,$(SIM_GATE_RUN)) +dump=$(POWER_GATE)/$*_raw.saif \
	    +test=$(word 1,$(subst _s, ,$*)) +window_symbol=$(word 2,$(subst _s, ,$*)) \
	    +window_offset=$(POWER_GATE_OFFSET_$*) +window_cycles=$(POWER_GATE_CYCLES) \
	    > $(POWER_GATE)/$*_sim.log 2>&1 || status=$$?; echo "simulator exit $$status" >> $(POWER_GATE)/$*_sim.log
	@grep -q '^POWER WINDOW END' $(POWER_GATE)/$*_sim.log || { tail -5 $(POWER_GATE)/$*_sim.log; \
	    echo "power: run $* ended before its window closed"; exit 1; }
	$(PYTHON) flow/power/gate_activity.py --raw $(POWER_GATE)/$*_raw.saif --log $(POWER_GATE)/$*_sim.log \
	    --offset $(POWER_GATE_OFFSET_$*) --netlist $(CHAIN_TOP)=$(POWER_ROUTED_CHAIN_NETLIST) \
	    --netlist $(TOP_NAME)=$(POWER_ROUTED_TOP_NETLIST) --scope $(POWER_SCOPE) --saif $@ \
	    --summary $(POWER_GATE)/$*_activity.json
	rm -f $(POWER_GATE)/$*_raw.saif

# Power with the clock trees propagated and each partition's wires read once
# per copy
POWER_ROUTED_SCRIPT := flow/power/routed.tcl
$(POWER_ROUTED_REPORTS): private THREADS := $(POWER_THREADS)
$(POWER_ROUTED_REPORTS): $(POWER_ROUTED)/%_power.log: $(POWER_GATE)/%.saif flow/power/routed.tcl \
    flow/power/gated_clocks.tcl $(TOP_SDC) $(POWER_ROUTED_VIEWS)
	mkdir -p $(@D)
	LIBS="$(LIBS_POWER)" CHAIN_NETLIST=$(POWER_ROUTED_CHAIN_NETLIST) CHAIN_SPEF=$(POWER_ROUTED_CHAIN_SPEF) \
	    TOP_NETLIST=$(POWER_ROUTED_TOP_NETLIST) TOP_SPEF=$(POWER_ROUTED_TOP_SPEF) TOP=$(TOP_NAME) SDC=$(TOP_SDC) \
	    PARTITIONS="$(foreach index,$(shell seq 0 $$(($(POWER_PARTITIONS) - 1))),u_chain$(index))" \
	    SAIF=$< SCOPE=$(POWER_SCOPE) MIN_SHARE=$(POWER_MIN_SHARE) INPUT_ACTIVITY=$(POWER_INPUT_ACTIVITY) \
	    SRAM_CELL=fakeram_256x64 INSTANCE_POWER=$(POWER_ROUTED)/$*_instances.txt \
	    GATED_CLOCKS=$(POWER_ROUTED)/$*_gated.txt $(LAYOUT_RUN) $(POWER_ROUTED_SCRIPT) 2>&1 \
	    | grep -v '^\[WARNING STA-1212\]' | tee $@
	@grep -q '^instance powers written ' $@ || { echo "power: no power report for $*"; exit 1; }
	@grep -q '^gated clocks written ' $@ || { echo "power: no gated clock list for $*"; exit 1; }

# The routed power run must stop on a missing run, on two equal reports, on
# a window opened at another offset than its run asks for, on activity read
# one level too high, and on a dump that leaves out the partitions, so that
# too few pins are annotated
POWER_ROUTED_BAD := $(POWER)/routed_bad

power-routed-bad: $(POWER_ROUTED)/$(POWER_SUSTAINED)_power.log
	@rm -rf $(POWER_ROUTED_BAD); mkdir -p $(POWER_ROUTED_BAD)/missing $(POWER_ROUTED_BAD)/scope \
	    $(POWER_ROUTED_BAD)/partial
	@if $(PYTHON) flow/power/routed_summary.py --build $(POWER_ROUTED_BAD)/missing --activity $(POWER_GATE) \
	    --sustained $(POWER_SUSTAINED) --virus $(POWER_VIRUS) --min-share $(POWER_MIN_SHARE) --ratio $(POWER_RATIO) \
	    --partitions $(POWER_PARTITIONS) --sram-cell fakeram_256x64 > $(POWER_ROUTED_BAD)/missing.log 2>&1; then \
	    echo "power-routed-bad: a missing run passed"; exit 1; fi
	@grep -F "so the run is missing" $(POWER_ROUTED_BAD)/missing.log
	@if $(PYTHON) flow/power/routed_summary.py --build $(POWER_ROUTED) --activity $(POWER_GATE) \
	    --sustained $(POWER_SUSTAINED) --virus $(POWER_SUSTAINED) --min-share $(POWER_MIN_SHARE) --ratio $(POWER_RATIO) \
	    --partitions $(POWER_PARTITIONS) --sram-cell fakeram_256x64 > $(POWER_ROUTED_BAD)/equal.log 2>&1; then \
	    echo "power-routed-bad: two equal reports passed"; exit 1; fi
	@grep -F "power: the virus draws 1.000 times" $(POWER_ROUTED_BAD)/equal.log
	@if $(PYTHON) flow/power/gate_activity.py --raw $(POWER_ROUTED_BAD)/offset_raw.saif \
	    --log $(POWER_GATE)/$(POWER_SUSTAINED)_sim.log --offset $$(($(POWER_GATE_OFFSET_$(POWER_SUSTAINED)) + 1)) \
	    --netlist $(CHAIN_TOP)=$(POWER_ROUTED_CHAIN_NETLIST) --netlist $(TOP_NAME)=$(POWER_ROUTED_TOP_NETLIST) \
	    --scope $(POWER_SCOPE) --saif $(POWER_ROUTED_BAD)/offset.saif --summary $(POWER_ROUTED_BAD)/offset.json \
	    > $(POWER_ROUTED_BAD)/offset.log 2>&1; then \
	    echo "power-routed-bad: a window at another offset passed"; exit 1; fi
	@grep -E "^activity: .* the window opens [0-9]+ cycles into symbol tag [0-9]+, expected [0-9]+$$" \
	    $(POWER_ROUTED_BAD)/offset.log
	@cp -p $(POWER_GATE)/$(POWER_SUSTAINED).saif $(POWER_ROUTED_BAD)/scope/
	@if $(MAKE) --no-print-directory POWER_GATE=$(POWER_ROUTED_BAD)/scope POWER_ROUTED=$(POWER_ROUTED_BAD)/scope \
	    POWER_SCOPE=bsc_power_tb/tb -o $(POWER_ROUTED_BAD)/scope/$(POWER_SUSTAINED).saif \
	    $(POWER_ROUTED_BAD)/scope/$(POWER_SUSTAINED)_power.log \
	    > $(POWER_ROUTED_BAD)/scope.log 2>&1; then \
	    echo "power-routed-bad: activity read at the wrong scope passed"; exit 1; fi
	@grep -E "^pins annotated|^power: the annotated share" $(POWER_ROUTED_BAD)/scope.log
	@awk '/^    \(INSTANCE u_chain/ { skip = 1 } !skip { print } skip && /^    \)$$/ { skip = 0 }' \
	    $(POWER_GATE)/$(POWER_SUSTAINED).saif > $(POWER_ROUTED_BAD)/partial/$(POWER_SUSTAINED).saif
	@if $(MAKE) --no-print-directory POWER_GATE=$(POWER_ROUTED_BAD)/partial POWER_ROUTED=$(POWER_ROUTED_BAD)/partial \
	    -o $(POWER_ROUTED_BAD)/partial/$(POWER_SUSTAINED).saif $(POWER_ROUTED_BAD)/partial/$(POWER_SUSTAINED)_power.log \
	    > $(POWER_ROUTED_BAD)/partial.log 2>&1; then \
	    echo "power-routed-bad: a dump without the partitions passed"; exit 1; fi
	@grep -E "^pins annotated|^power: the annotated share" $(POWER_ROUTED_BAD)/partial.log
	@echo "power-routed-bad: the routed power run failed on each bad input as expected"

# ---------------------------------------------------------------------------
# Gated clock branches of both power runs

# Each pin below a clock gate must carry the activity that the simulation
# gives the gate's output, in the routed run and in the estimate
# The sustained workload carries no pilots, so no pass runs in its window and
# the solver's gates must stay shut
GATED_CLOCKS_IDLE := --closed $(POWER_SUSTAINED) 'u_solver.*'
GATED_CLOCKS = $(PYTHON) flow/power/gated_clocks.py --runs $(POWER_RUNS) --scope $(POWER_SCOPE) $(GATED_CLOCKS_IDLE)

.PHONY: gated-clocks gated-clocks-bad

gated-clocks: $(POWER_ROUTED_REPORTS) $(POWER_REPORTS)
	$(GATED_CLOCKS) --dump '$(POWER_ROUTED)/{run}_gated.txt' --saif '$(POWER_GATE)/{run}.saif' \
	    --instances '$(POWER_ROUTED)/{run}_instances.txt' --table $(POWER_ROUTED)/gated.txt \
	    --json $(POWER_ROUTED)/gated.json
	$(GATED_CLOCKS) --dump '$(POWER)/{run}_gated.txt' --saif '$(POWER)/{run}.saif' --table $(POWER)/gated.txt \
	    --json $(POWER)/gated.json

# The check must fail where the power run gives the gated branches their
# clock's full activity, as a timer that ignored the gates would, and on a
# list cut short
GATED_CLOCKS_CASES := tests/cases/bad_gated_clocks
GATED_CLOCKS_BAD := $(POWER)/gated_bad

$(GATED_CLOCKS_BAD)/%_power.log: $(POWER_GATE)/%.saif $(GATED_CLOCKS_CASES)/clock_rate.tcl flow/power/routed.tcl \
    flow/power/gated_clocks.tcl $(TOP_SDC) $(POWER_ROUTED_VIEWS)
	$(MAKE) --no-print-directory POWER_ROUTED=$(GATED_CLOCKS_BAD) POWER_ROUTED_SCRIPT=$(GATED_CLOCKS_CASES)/clock_rate.tcl \
	    -o $< $@

gated-clocks-bad: $(POWER_ROUTED_REPORTS) $(foreach run,$(POWER_RUNS),$(GATED_CLOCKS_BAD)/$(run)_power.log)
	@status=0; $(GATED_CLOCKS) --dump '$(GATED_CLOCKS_BAD)/{run}_gated.txt' --saif '$(POWER_GATE)/{run}.saif' \
	    --instances '$(GATED_CLOCKS_BAD)/{run}_instances.txt' --table $(GATED_CLOCKS_BAD)/gated.txt \
	    > $(GATED_CLOCKS_BAD)/clock_rate.log 2>&1 || status=$$?; tail -4 $(GATED_CLOCKS_BAD)/clock_rate.log; \
	    if [ $$status -ne 1 ]; then echo "gated-clocks-bad: clock rate on the gated branches gave exit $$status"; exit 1; fi
	@grep -E "^FAIL $(POWER_SUSTAINED): .*, the clock's own activity$$" $(GATED_CLOCKS_BAD)/clock_rate.log | head -1
	@mkdir -p $(GATED_CLOCKS_BAD)/cut; for run in $(POWER_RUNS); do \
	    head -n 1000 $(POWER_ROUTED)/$${run}_gated.txt > $(GATED_CLOCKS_BAD)/cut/$${run}_gated.txt; done
	@status=0; $(GATED_CLOCKS) --dump '$(GATED_CLOCKS_BAD)/cut/{run}_gated.txt' --saif '$(POWER_GATE)/{run}.saif' \
	    > $(GATED_CLOCKS_BAD)/cut.log 2>&1 || status=$$?; cat $(GATED_CLOCKS_BAD)/cut.log; \
	    if [ $$status -ne 2 ]; then echo "gated-clocks-bad: a list cut short gave exit $$status"; exit 1; fi
	@grep -F "no end line, so the list is cut off" $(GATED_CLOCKS_BAD)/cut.log
	@status=0; $(GATED_CLOCKS) --closed $(POWER_VIRUS) 'u_solver.*' --dump '$(POWER_ROUTED)/{run}_gated.txt' \
	    --saif '$(POWER_GATE)/{run}.saif' > $(GATED_CLOCKS_BAD)/virus_idle.log 2>&1 || status=$$?; \
	    tail -1 $(GATED_CLOCKS_BAD)/virus_idle.log; \
	    if [ $$status -ne 1 ]; then echo "gated-clocks-bad: solver gates held shut in the virus gave exit $$status"; exit 1; fi
	@grep -E "^FAIL $(POWER_VIRUS): u_solver\..*idle for the whole window$$" $(GATED_CLOCKS_BAD)/virus_idle.log | head -1
	@echo "gated-clocks-bad: the check failed on each bad input as expected"

# ---------------------------------------------------------------------------
# Power of each unit of the routed power run, and the bound of what gating
# its clock can save. Another build's run is read with UNIT_POWER_BUILD, and
# its table then goes to build/power/units_NAME.txt after the build's parent
# folder.

UNIT_POWER_BUILD := $(BUILD)
UNIT_POWER_ROUTED = $(UNIT_POWER_BUILD)/power/routed
UNIT_POWER_TOP_DB = $(UNIT_POWER_BUILD)/$(notdir $(TOP))/final.odb
UNIT_POWER_CHAIN_DB = $(UNIT_POWER_BUILD)/$(notdir $(CHAIN))/final.odb
UNIT_POWER_INSTANCES = $(foreach run,$(POWER_RUNS),$(UNIT_POWER_ROUTED)/$(run)_instances.txt)
UNIT_POWER_NAME = $(notdir $(patsubst %/,%,$(dir $(abspath $(UNIT_POWER_BUILD)))))
UNIT_POWER_TABLE = $(strip $(if $(filter $(abspath $(BUILD)),$(abspath $(UNIT_POWER_BUILD))),$(POWER_ROUTED)/units.txt,\
    $(POWER)/units_$(UNIT_POWER_NAME).txt))
UNIT_POWER_SINKS = $(basename $(UNIT_POWER_TABLE))
UNIT_POWER_THREADS := 1

UNIT_POWER = $(PYTHON) flow/power/unit_power.py --sustained $(POWER_SUSTAINED) --partitions $(POWER_PARTITIONS)

.PHONY: unit-power unit-power-bad

# The databases and the power run are read as they stand, so nothing is rerun.
# In this build the routed power run comes first, or a parallel make reads its
# instance powers before they are written.
unit-power: private THREADS := $(UNIT_POWER_THREADS)
unit-power: | $(if $(filter $(abspath $(BUILD)),$(abspath $(UNIT_POWER_BUILD))),$(POWER_ROUTED_REPORTS))
	@for file in $(UNIT_POWER_TOP_DB) $(UNIT_POWER_CHAIN_DB) $(UNIT_POWER_INSTANCES); do \
	    test -f $$file || { echo "unit-power: $$file is missing"; exit 1; }; done
	mkdir -p $(dir $(UNIT_POWER_TABLE))
	rm -f $(UNIT_POWER_TABLE) $(UNIT_POWER_SINKS)_top_sinks.txt $(UNIT_POWER_SINKS)_chain_sinks.txt
	DB=$(UNIT_POWER_TOP_DB) OUT=$(UNIT_POWER_SINKS)_top_sinks.txt $(LAYOUT_RUN) flow/power/clock_sinks.tcl \
	    > $(UNIT_POWER_SINKS)_top_sinks.log 2>&1
	@grep -q '^clock sinks written ' $(UNIT_POWER_SINKS)_top_sinks.log || { tail -5 $(UNIT_POWER_SINKS)_top_sinks.log; \
	    echo "unit-power: no clock sink listing of the top"; exit 1; }
	DB=$(UNIT_POWER_CHAIN_DB) OUT=$(UNIT_POWER_SINKS)_chain_sinks.txt $(LAYOUT_RUN) flow/power/clock_sinks.tcl \
	    > $(UNIT_POWER_SINKS)_chain_sinks.log 2>&1
	@grep -q '^clock sinks written ' $(UNIT_POWER_SINKS)_chain_sinks.log || { \
	    tail -5 $(UNIT_POWER_SINKS)_chain_sinks.log; echo "unit-power: no clock sink listing of the partition"; exit 1; }
	$(UNIT_POWER) $(foreach run,$(POWER_RUNS),--window $(run)=$(UNIT_POWER_ROUTED)/$(run)_instances.txt) \
	    --top-sinks $(UNIT_POWER_SINKS)_top_sinks.txt --chain-sinks $(UNIT_POWER_SINKS)_chain_sinks.txt \
	    --table $(UNIT_POWER_TABLE)

# The table must stop with exit 2 on an instance list that ends in a cut line,
# on one cut between lines, so that cells of the listing have no power, and on
# a listing cut off before its end line. The cases are cut from the inputs of
# the last table that unit-power completed.
UNIT_POWER_BAD := $(POWER)/unit_power_bad
UNIT_POWER_BAD_RUN = $(UNIT_POWER_ROUTED)/$(POWER_SUSTAINED)_instances.txt
UNIT_POWER_BAD_TABLE = $(UNIT_POWER) --window $(POWER_SUSTAINED)=$(UNIT_POWER_BAD)/$${case}_instances.txt \
    --top-sinks $(UNIT_POWER_BAD)/$${case}_top_sinks.txt --chain-sinks $(UNIT_POWER_SINKS)_chain_sinks.txt

unit-power-bad:
	@for file in $(UNIT_POWER_BAD_RUN) $(UNIT_POWER_TABLE) $(UNIT_POWER_SINKS)_top_sinks.txt \
	    $(UNIT_POWER_SINKS)_chain_sinks.txt; do \
	    test -f $$file || { echo "unit-power-bad: $$file is missing, run unit-power first"; exit 1; }; done
	@rm -rf $(UNIT_POWER_BAD); mkdir -p $(UNIT_POWER_BAD)
	@head -n 1001 $(UNIT_POWER_BAD_RUN) | sed '$$ s/^\(.\{40\}\).*/\1/' > $(UNIT_POWER_BAD)/garbled_instances.txt
	@ln -s $(abspath $(UNIT_POWER_SINKS))_top_sinks.txt $(UNIT_POWER_BAD)/garbled_top_sinks.txt
	@head -n 20000 $(UNIT_POWER_BAD_RUN) > $(UNIT_POWER_BAD)/short_instances.txt
	@ln -s $(abspath $(UNIT_POWER_SINKS))_top_sinks.txt $(UNIT_POWER_BAD)/short_top_sinks.txt
	@ln -s $(abspath $(UNIT_POWER_BAD_RUN)) $(UNIT_POWER_BAD)/listing_instances.txt
	@head -n 5000 $(UNIT_POWER_SINKS)_top_sinks.txt > $(UNIT_POWER_BAD)/listing_top_sinks.txt
	@for case in garbled:unreadable short:'are not in the power run' listing:'no end line'; do \
	    message=$${case#*:}; case=$${case%%:*}; log=$(UNIT_POWER_BAD)/$$case.log; \
	    status=0; $(UNIT_POWER_BAD_TABLE) > $$log 2>&1 || status=$$?; cat $$log; \
	    if [ $$status -ne 2 ]; then echo "unit-power-bad: $$case: expected exit 2, got $$status"; exit 1; fi; \
	    grep -qF -- "$$message" $$log || { echo "unit-power-bad: $$case: no message '$$message'"; exit 1; }; \
	done
	@echo "unit-power-bad: the table failed on each bad input as expected"

# ---------------------------------------------------------------------------
# Static IR maps of both workloads at both levels

IR := $(BUILD)/ir
IR_LEVELS := chain top
IR_RESULTS = $(foreach run,$(POWER_RUNS),$(foreach level,$(IR_LEVELS),$(IR)/$(run)_$(level).json))
IR_THREADS := 2

# Final databases as they stand, named by their full path as above
IR_CHAIN_DB = $(abspath $(CHAIN)/final.odb)
IR_TOP_DB = $(abspath $(TOP)/final.odb)
IR_TOP_DEF = $(abspath $(TOP)/final.def)

# Supply, the SRAM budget and the drop limits at virus power, from the
# specification
IR_SUPPLY := 0.63
IR_SRAM_POWER := 2.5e-3
IR_LIMIT_CHAIN := 0.004
IR_LIMIT_TOP := 0.02

# M8 and M9 carry no resistance in the kit's RC script. These are the kit's
# extraction rules at each layer's minimum width of 0.040 um (kohm per um),
# 0.338 and 0.356 ohm per square.
IR_M8_RESISTANCE := 8.44656e-3
IR_M9_RESISTANCE := 8.89465e-3

IR_ENV = LIBS="$(LIBS_POWER)" RC_SCRIPT=$(KIT_DIR)/setRC.tcl M8_RESISTANCE=$(IR_M8_RESISTANCE) \
    M9_RESISTANCE=$(IR_M9_RESISTANCE) SUPPLY=$(IR_SUPPLY) PIN_LAYER=M6
IR_INPUTS = $(PYTHON) flow/power/ir_inputs.py --sram-cell fakeram_256x64 --sram-power $(IR_SRAM_POWER) \
    --supply $(IR_SUPPLY)

.PHONY: ir-maps ir-maps-bad
.SECONDARY: $(foreach run,$(POWER_RUNS),$(foreach level,$(IR_LEVELS),$(IR)/$(run)_$(level)_ir.log))

ir-maps:
	$(MAKE) --no-print-directory -j 2 $(IR_RESULTS)
	$(PYTHON) flow/power/ir_summary.py --build $(IR) --runs $(POWER_RUNS) --virus $(POWER_VIRUS) \
	    --limit chain=$(IR_LIMIT_CHAIN) --limit top=$(IR_LIMIT_TOP) --supply $(IR_SUPPLY) | tee $(IR)/summary.txt

$(IR_CHAIN_DB) $(IR_TOP_DB) $(IR_TOP_DEF):
	@echo "ir: $@ is missing, finish the layout of both levels first"
	@exit 1

# Bump sources on the M9 straps of the final top
$(IR)/sources.toml: $(IR_TOP_DEF) flow/bumps.py
	mkdir -p $(@D)
	$(PYTHON) flow/bumps.py --def $(IR_TOP_DEF) --sources $@ --table $(IR)/bumps.txt

$(IR)/%_chain_ir.log: private THREADS := $(IR_THREADS)
$(IR)/%_chain_ir.log: $(IR_CHAIN_DB) $(POWER_ROUTED)/%_power.log flow/power/ir.tcl flow/power/ir_inputs.py
	mkdir -p $(@D)
	$(IR_INPUTS) --instances $(POWER_ROUTED)/$*_instances.txt --level chain --out $(IR)/$*_chain > $@
	$(IR_ENV) DB=$(IR_CHAIN_DB) LEVEL=chain INSTANCE_POWERS=$(IR)/$*_chain_powers.txt OUT=$(IR)/$*_chain \
	    $(LAYOUT_RUN) flow/power/ir.tcl 2>&1 | tee -a $@
	@grep -q '^ir analysis done' $@ || { echo "ir: the partition run of $* did not finish"; exit 1; }

$(IR)/%_top_ir.log: private THREADS := $(IR_THREADS)
$(IR)/%_top_ir.log: $(POWER_ROUTED)/%_power.log $(IR)/sources.toml flow/power/ir.tcl flow/power/ir_inputs.py \
    $(IR_TOP_DB)
	mkdir -p $(@D)
	$(IR_INPUTS) --instances $(POWER_ROUTED)/$*_instances.txt --level top --sources $(IR)/sources.toml \
	    --out $(IR)/$*_top > $@
	$(IR_ENV) DB=$(IR_TOP_DB) LEVEL=top INSTANCE_POWERS=$(IR)/$*_top_powers.txt OUT=$(IR)/$*_top \
	    $(LAYOUT_RUN) flow/power/ir.tcl 2>&1 | tee -a $@
	@grep -q '^ir analysis done' $@ || { echo "ir: the top run of $* did not finish"; exit 1; }

# Heat maps: the partition at 1.08 um a pixel drawn six times over, the top at
# 1.08 um
$(IR)/%_chain.json: $(IR)/%_chain_ir.log flow/power/ir_map.py
	$(PYTHON) flow/power/ir_map.py --log $< --prefix $(IR)/$*_chain --supply $(IR_SUPPLY) \
	    --pitch 1.08 --zoom 6 --json $@
$(IR)/%_top.json: $(IR)/%_top_ir.log flow/power/ir_map.py
	$(PYTHON) flow/power/ir_map.py --log $< --prefix $(IR)/$*_top --supply $(IR_SUPPLY) \
	    --pitch 1.08 --json $@

# The maps must stop on a missing database and on a missing power run
IR_BAD := $(IR)/bad

ir-maps-bad:
	@rm -rf $(IR_BAD); mkdir -p $(IR_BAD)
	@if $(MAKE) --no-print-directory IR=$(IR_BAD)/database IR_CHAIN_DB=$(abspath $(IR_BAD))/none/final.odb \
	    $(IR_BAD)/database/$(POWER_VIRUS)_chain_ir.log > $(IR_BAD)/database.log 2>&1; then \
	    echo "ir-maps-bad: a missing database passed"; exit 1; fi
	@grep -F "final.odb is missing" $(IR_BAD)/database.log
	@if $(IR_INPUTS) --instances $(IR_BAD)/none/$(POWER_VIRUS)_instances.txt --level chain \
	    --out $(IR_BAD)/run > $(IR_BAD)/run.log 2>&1; then \
	    echo "ir-maps-bad: a missing power run passed"; exit 1; fi
	@grep -F "so the power run is missing" $(IR_BAD)/run.log
	@if $(PYTHON) flow/power/ir_summary.py --build $(IR_BAD) --runs $(POWER_RUNS) --virus $(POWER_VIRUS) \
	    --limit chain=$(IR_LIMIT_CHAIN) --supply $(IR_SUPPLY) > $(IR_BAD)/summary.log 2>&1; then \
	    echo "ir-maps-bad: a missing IR run passed"; exit 1; fi
	@grep -F "so the IR run is missing" $(IR_BAD)/summary.log
	@echo "ir-maps-bad: the IR maps failed on each bad input as expected"

# ---------------------------------------------------------------------------
# Static drop of the whole block, both levels added, at 1.25 times each
# workload's power

# The virus takes the larger of the map and the sign-off's own IR run at each
# level, and the sustained workload has only its maps
IR_SIGNOFF_CHAIN = $(BUILD)/signoff/bsc_chain/report.json
IR_SIGNOFF_TOP = $(BUILD)/signoff/bsc/report.json
IR_POWER_SCALE := 1.25
IR_LIMIT_BLOCK := 0.03

COMBINED_IR = $(PYTHON) flow/power/combined_ir.py --sustained $(POWER_SUSTAINED) --virus $(POWER_VIRUS) \
    --supply $(IR_SUPPLY) --scale $(IR_POWER_SCALE) --limit $(IR_LIMIT_BLOCK)

.PHONY: combined-ir combined-ir-bad

# The maps and reports are read as they stand, so nothing is rerun here
combined-ir:
	$(COMBINED_IR) --maps $(IR) --signoff chain=$(IR_SIGNOFF_CHAIN) --signoff top=$(IR_SIGNOFF_TOP) \
	    --table $(IR)/combined.txt

# The check must fail on a top drop over the limit on each rail, one from the
# map and one from the sign-off, and on missing, cut and unreadable inputs
COMBINED_IR_CASES := tests/cases/bad_combined_ir
COMBINED_IR_BAD := $(IR)/combined_bad

combined-ir-bad:
	@rm -rf $(COMBINED_IR_BAD); mkdir -p $(COMBINED_IR_BAD)
	@for case in limit:1 inputs:2 reports:2; do \
	    name=$${case%:*}; expected=$${case#*:}; cases=$(COMBINED_IR_CASES)/$$name; log=$(COMBINED_IR_BAD)/$$name.log; \
	    status=0; $(COMBINED_IR) --maps $$cases --signoff chain=$$cases/signoff_chain.json \
	        --signoff top=$$cases/signoff_top.json --table $(COMBINED_IR_BAD)/$$name.txt > $$log 2>&1 || status=$$?; \
	    cat $$log; \
	    if [ $$status -ne $$expected ]; then echo "combined-ir-bad: $$name: expected exit $$expected, got $$status"; exit 1; fi; \
	    grep -E '^(FAIL|combined IR)' $$log > $(COMBINED_IR_BAD)/$$name.fail || true; \
	    while IFS= read -r line; do \
	        grep -qF -- "$$line" $(COMBINED_IR_BAD)/$$name.fail || { echo "combined-ir-bad: $$name: missing: $$line"; exit 1; }; \
	    done < $$cases/expected.txt; \
	done
	@echo "combined-ir-bad: the check failed on each bad input as expected"
