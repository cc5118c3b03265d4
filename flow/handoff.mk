# Views of the whole block and the hand-off to chip integration

# ---------------------------------------------------------------------------
# The hand-off is taken from the IR hot-spot ECO databases of both levels

HANDOFF_TOP ?= $(TOP_ECO)
HANDOFF_CHAIN ?= $(CHAIN_ECO)
HANDOFF_CHAIN_ABSTRACT ?= $(HANDOFF_CHAIN)/abstract
HANDOFF_CHAIN_VIEWS := $(HANDOFF_CHAIN_ABSTRACT)/$(CHAIN_TOP).lef $(foreach corner,slow fast typical,\
    $(HANDOFF_CHAIN_ABSTRACT)/$(CHAIN_TOP)_$(corner).lib)

# ---------------------------------------------------------------------------
# Views of the whole block for the chip: the LEF and one Liberty view for
# each corner, each written in a session of its own

TOP_ABSTRACT := $(HANDOFF_TOP)/abstract
TOP_ABSTRACT_VIEWS := $(TOP_ABSTRACT)/$(TOP_NAME).lef $(foreach corner,slow fast typical,\
    $(TOP_ABSTRACT)/$(TOP_NAME)_$(corner).lib)
TOP_ABSTRACT_SCRIPTS := flow/top/abstract.tcl flow/chain/read_design.tcl constraints/bsc_views.sdc $(TOP_SDC) \
    flow/handoff.mk

# The final layout and the partition views are named by their full path and
# only checked here, so that writing the views never reruns either layout
TOP_ABSTRACT_INPUTS = $(abspath $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(HANDOFF_CHAIN_VIEWS))

.PHONY: abstract-top
abstract-top: $(TOP_ABSTRACT_VIEWS)

$(TOP_ABSTRACT).sum: FORCE
	@for input in $(TOP_ABSTRACT_INPUTS); do \
	    test -f $$input || { echo "abstract-top: $$input is missing, run make ir-eco-top and abstract-chain-eco"; \
	    exit 1; }; \
	done
	@$(call checksum,$@,$(TOP_ABSTRACT_INPUTS) $(TOP_ABSTRACT_SCRIPTS) tools/tools.mk)

$(TOP_ABSTRACT_VIEWS): private THREADS := $(TOP_THREADS)

$(TOP_ABSTRACT)/$(TOP_NAME).lef: $(TOP_ABSTRACT).sum
	mkdir -p $(@D)
	time LEFS="$(LEFS) $(HANDOFF_CHAIN_ABSTRACT)/bsc_chain.lef" \
	    LIBS="$(LIBS_SS) $(HANDOFF_CHAIN_ABSTRACT)/bsc_chain_slow.lib" OUT=$(HANDOFF_TOP) VIEW=lef VIEW_FILE=$@ \
	    $(LAYOUT_RUN) flow/top/abstract.tcl 2>&1 | tee $(TOP_ABSTRACT)/lef.log

$(TOP_ABSTRACT)/$(TOP_NAME)_%.lib: $(TOP_ABSTRACT).sum
	mkdir -p $(@D)
	time LEFS="$(LEFS) $(HANDOFF_CHAIN_ABSTRACT)/bsc_chain.lef" \
	    LIBS="$(VIEW_LIBS_$*) $(HANDOFF_CHAIN_ABSTRACT)/bsc_chain_$*.lib" \
	    SDC=constraints/bsc_views.sdc OUT=$(HANDOFF_TOP) VIEW=$* VIEW_FILE=$@ $(LAYOUT_RUN) flow/top/abstract.tcl 2>&1 \
	    | tee $(TOP_ABSTRACT)/$*.log

# ---------------------------------------------------------------------------
# Stand-alone constraints for the hand-off
# The mode constraints of each level are read on its final layout, and the
# reference pin that at_mean_arrival picks there for each port budget is
# written out in place of the call. Each file is then read alone on the
# routed netlist and must give the project's worst slacks at both corners.

HANDOFF_SDC_DIR ?= $(BUILD)/handoff_sdc
HANDOFF_SIGNOFF_TCL_DIR := /opt/signoff
HANDOFF_SIGNOFF_TCL := $(HANDOFF_SIGNOFF_TCL_DIR)/sdc.tcl
HANDOFF_SDC_THREADS := 4
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CHAIN := $(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_SDC_DIR)/bsc_chain_$(mode).sdc)
HANDOFF_SDC_TOP := $(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_SDC_DIR)/bsc_$(mode).sdc)
HANDOFF_SDC_SCRIPTS := flow/handoff_sdc.py flow/handoff_sdc.tcl flow/chain/corners.tcl flow/top/corners.tcl \
    flow/handoff.mk
HANDOFF_SDC_RUN = $(PYTHON) flow/handoff_sdc.py --run "$(LAYOUT_RUN)" --signoff-tcl $(HANDOFF_SIGNOFF_TCL) \
    --lefs $(LEFS) --libs-slow $(LIBS_SS) --libs-fast $(LIBS_FF)
HANDOFF_SDC_CHAIN_LAYOUT = --top $(CHAIN_TOP) --db $(HANDOFF_CHAIN)/final.odb --spef $(HANDOFF_CHAIN)/final.spef \
    --netlist $(HANDOFF_CHAIN)/final.v
HANDOFF_SDC_TOP_LAYOUT = --top $(TOP_NAME) --db $(HANDOFF_TOP)/final.odb --spef $(HANDOFF_TOP)/final.spef \
    --netlist $(HANDOFF_TOP)/final.v --chain-lef $(HANDOFF_CHAIN_ABSTRACT)/bsc_chain.lef \
    --chain-lib-slow $(HANDOFF_CHAIN_ABSTRACT)/bsc_chain_slow.lib \
    --chain-lib-fast $(HANDOFF_CHAIN_ABSTRACT)/bsc_chain_fast.lib

# The layouts and the partition's views are only checked here, never rebuilt
HANDOFF_SDC_CHAIN_INPUTS = $(HANDOFF_CHAIN)/final.odb $(HANDOFF_CHAIN)/final.spef $(HANDOFF_CHAIN)/final.v
HANDOFF_SDC_TOP_INPUTS = $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(HANDOFF_TOP)/final.v \
    $(HANDOFF_CHAIN_ABSTRACT)/bsc_chain.lef $(HANDOFF_CHAIN_ABSTRACT)/bsc_chain_slow.lib \
    $(HANDOFF_CHAIN_ABSTRACT)/bsc_chain_fast.lib

.PHONY: handoff-sdc handoff-sdc-bad

handoff-sdc: $(HANDOFF_SDC_CHAIN) $(HANDOFF_SDC_TOP)

$(HANDOFF_SDC_DIR)/bsc_chain.sum: FORCE
	@for input in $(HANDOFF_SDC_CHAIN_INPUTS); do \
	    test -f $$input || { echo "handoff-sdc: $$input is missing, run make ir-eco-chain"; exit 1; }; \
	done
	@$(call checksum,$@,$(HANDOFF_SDC_CHAIN_INPUTS) constraints/bsc_chain.sdc \
	    $(foreach mode,$(HANDOFF_SDC_MODES),constraints/bsc_chain_$(mode).sdc) $(HANDOFF_SDC_SCRIPTS) tools/tools.mk)

$(HANDOFF_SDC_DIR)/bsc.sum: FORCE
	@for input in $(HANDOFF_SDC_TOP_INPUTS); do \
	    test -f $$input || { echo "handoff-sdc: $$input is missing, run make ir-eco-top and abstract-chain-eco"; \
	    exit 1; }; \
	done
	@$(call checksum,$@,$(HANDOFF_SDC_TOP_INPUTS) constraints/bsc.sdc \
	    $(foreach mode,$(HANDOFF_SDC_MODES),constraints/bsc_$(mode).sdc) $(HANDOFF_SDC_SCRIPTS) tools/tools.mk)

$(HANDOFF_SDC_CHAIN) $(HANDOFF_SDC_TOP) handoff-sdc-bad: private THREADS := $(HANDOFF_SDC_THREADS)

$(HANDOFF_SDC_CHAIN): $(HANDOFF_SDC_DIR)/bsc_chain_%.sdc: $(HANDOFF_SDC_DIR)/bsc_chain.sum
	$(HANDOFF_SDC_RUN) $(HANDOFF_SDC_CHAIN_LAYOUT) --level $(CHAIN_TOP) --mode $* \
	    --sdc constraints/bsc_chain_$*.sdc --work $(HANDOFF_SDC_DIR)/bsc_chain_$* --out $@

$(HANDOFF_SDC_TOP): $(HANDOFF_SDC_DIR)/bsc_%.sdc: $(HANDOFF_SDC_DIR)/bsc.sum
	$(HANDOFF_SDC_RUN) $(HANDOFF_SDC_TOP_LAYOUT) --level $(TOP_NAME) --mode $* \
	    --sdc constraints/bsc_$*.sdc --work $(HANDOFF_SDC_DIR)/bsc_$* --out $@

# The check must fail on the partition's func constraints with the sign-off
# command's SDC file sourced again, 10 ps more setup uncertainty and a port
# that does not exist
HANDOFF_SDC_BAD := $(HANDOFF_SDC_DIR)/bad

handoff-sdc-bad: $(HANDOFF_SDC_DIR)/bsc_chain_func.sdc
	@mkdir -p $(HANDOFF_SDC_BAD)
	@sed -e 's|^set at_clk .*|source $(HANDOFF_SIGNOFF_TCL)\nset at_clk [at_mean_arrival clk]|' \
	    -e 's|^set_clock_uncertainty -setup 27 |set_clock_uncertainty -setup 37 |' \
	    -e '$$a set_false_path -from [get_ports scan_nowhere]' $< > $(HANDOFF_SDC_BAD)/bsc_chain_func.sdc
	@status=0; $(HANDOFF_SDC_RUN) $(HANDOFF_SDC_CHAIN_LAYOUT) --level $(CHAIN_TOP) --mode func \
	    --sdc constraints/bsc_chain_func.sdc --work $(HANDOFF_SDC_BAD)/work \
	    --given $(HANDOFF_SDC_BAD)/bsc_chain_func.sdc > $(HANDOFF_SDC_BAD)/check.log 2>&1 || status=$$?; \
	cat $(HANDOFF_SDC_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "handoff-sdc-bad: expected exit 1, got $$status"; exit 1; fi; \
	for expected in "sources a file: source $(HANDOFF_SIGNOFF_TCL)" "names at_mean_arrival: set at_clk" \
	        "names $(HANDOFF_SIGNOFF_TCL_DIR): source" "setup slow: " "gives: [WARNING"; do \
	    grep "^FAIL" $(HANDOFF_SDC_BAD)/check.log | grep -qF -- "$$expected" \
	        || { echo "handoff-sdc-bad: missing: $$expected"; exit 1; }; \
	done; \
	echo "handoff-sdc-bad: the check failed as expected"

# ---------------------------------------------------------------------------
# Hand-off to chip integration
# Every input is checked before anything is copied, and the set is gathered
# in a folder of its own and moved in place at the end, so that a failed run
# never leaves a partial hand-off. The layouts, sign-off, power and IR runs
# and reports are taken as they stand, never rebuilt here.

HANDOFF := $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_IR ?= $(IR_ECO)
HANDOFF_POWER ?= $(POWER_ROUTED)
HANDOFF_REPORTS ?= $(REPORTS_ECO)
HANDOFF_IR_MAPS = $(foreach run,$(POWER_RUNS),$(foreach level,$(IR_LEVELS),$(foreach net,vdd vss,\
    $(run)_$(level)_$(net).png)))

# Sign-off's report and its setup and hold reports of each mode and corner,
# for both ECO levels. A hand-off taken while a sign-off runs can leave them
# out with HANDOFF_WITHOUT_SIGNOFF=1, which the manifest then states.
HANDOFF_TIMING_REPORTS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(foreach check,setup hold,\
    $(HANDOFF_SIGNOFF)/$1/timing/$(mode)/$(corner)/$(check).rpt:$2/timing/$(mode)_$(corner)_$(check).rpt:$3)))
HANDOFF_TOP_SIGNOFF ?= bsc_eco:signoff-top-eco
HANDOFF_CHAIN_SIGNOFF ?= bsc_chain_eco:signoff-chain-eco
HANDOFF_SIGNOFF_FILES = \
    $(HANDOFF_SIGNOFF)/$(word 1,$(subst :, ,$(HANDOFF_TOP_SIGNOFF)))/report.json:bsc/signoff_report.json:$(word 2,$(subst :, ,$(HANDOFF_TOP_SIGNOFF))) \
    $(HANDOFF_SIGNOFF)/$(word 1,$(subst :, ,$(HANDOFF_CHAIN_SIGNOFF)))/report.json:bsc_chain/signoff_report.json:$(word 2,$(subst :, ,$(HANDOFF_CHAIN_SIGNOFF))) \
    $(call HANDOFF_TIMING_REPORTS,$(word 1,$(subst :, ,$(HANDOFF_TOP_SIGNOFF))),bsc,$(word 2,$(subst :, ,$(HANDOFF_TOP_SIGNOFF)))) \
    $(call HANDOFF_TIMING_REPORTS,$(word 1,$(subst :, ,$(HANDOFF_CHAIN_SIGNOFF))),bsc_chain,$(word 2,$(subst :, ,$(HANDOFF_CHAIN_SIGNOFF))))

# Files of the levels' placement stages and reports, which a metal revision
# takes from its base or its own runs
HANDOFF_TOP_MOVED ?= $(HANDOFF_TOP)/moved_cells.txt:ir-eco-top
HANDOFF_TOP_SPARES ?= $(TOP)/spares.csv:place-top
HANDOFF_TOP_REVISION ?= $(TOP)/revision.csv:place-top
HANDOFF_CHAIN_SPARES ?= $(CHAIN)/spares.csv:place-chain
HANDOFF_LAYOUT_REPORTS ?= \
    $(REPORTS)/layout_report.txt:reports/layout_report.txt:layout-report \
    $(REPORTS)/vt_mix.txt:reports/vt_mix.txt:vt-mix \
    $(REPORTS)/spare_report.txt:reports/spare_report.txt:spare-report
HANDOFF_EXTRA ?=

# SOURCE:DESTINATION:TARGET, where TARGET is the make target that builds
# SOURCE, or checkout for a committed file. HANDOFF_ENTRY puts DESTINATION
# into a SOURCE:TARGET pair.
HANDOFF_ENTRY = $(word 1,$(subst :, ,$1)):$2:$(word 2,$(subst :, ,$1))
HANDOFF_FILES = \
    $(HANDOFF_TOP)/final.gds:bsc/bsc.gds:ir-eco-top \
    $(HANDOFF_TOP)/final.v:bsc/bsc.v:ir-eco-top \
    $(HANDOFF_TOP)/final.spef:bsc/bsc.spef:ir-eco-top \
    $(call HANDOFF_ENTRY,$(HANDOFF_TOP_MOVED),bsc/eco_moved_cells.txt) \
    $(foreach view,$(TOP_ABSTRACT_VIEWS),$(view):bsc/$(notdir $(view)):abstract-top) \
    flow/top/pin_order.txt:bsc/pin_order.txt:checkout \
    $(call HANDOFF_ENTRY,$(HANDOFF_TOP_SPARES),bsc/spares.csv) \
    $(call HANDOFF_ENTRY,$(HANDOFF_TOP_REVISION),bsc/revision_ties.csv) \
    $(HANDOFF_CHAIN)/final.gds:bsc_chain/bsc_chain.gds:ir-eco-chain \
    $(HANDOFF_CHAIN)/final.v:bsc_chain/bsc_chain.v:ir-eco-chain \
    $(HANDOFF_CHAIN)/final.spef:bsc_chain/bsc_chain.spef:ir-eco-chain \
    $(HANDOFF_CHAIN)/moved_cells.txt:bsc_chain/eco_moved_cells.txt:ir-eco-chain \
    $(foreach view,$(HANDOFF_CHAIN_VIEWS),$(view):bsc_chain/$(notdir $(view)):abstract-chain-eco) \
    flow/chain/pin_order.txt:bsc_chain/pin_order.txt:checkout \
    $(call HANDOFF_ENTRY,$(HANDOFF_CHAIN_SPARES),bsc_chain/spares.csv) \
    $(if $(HANDOFF_WITHOUT_SIGNOFF),,$(HANDOFF_SIGNOFF_FILES)) \
    $(foreach sdc,$(HANDOFF_SDC_CHAIN) $(HANDOFF_SDC_TOP),$(sdc):constraints/$(notdir $(sdc)):handoff-sdc) \
    $(HANDOFF_IR)/summary.txt:ir/summary.txt:ir-maps-eco \
    $(HANDOFF_IR)/combined.txt:ir/combined.txt:combined-ir-eco \
    $(foreach map,$(HANDOFF_IR_MAPS),$(HANDOFF_IR)/$(map):ir/$(map):ir-maps-eco) \
    $(HANDOFF_POWER)/summary.txt:power/summary.txt:power-routed \
    $(HANDOFF_REPORTS)/flat_timing.txt:reports/flat_timing.txt:flat-timing-eco \
    $(HANDOFF_LAYOUT_REPORTS) $(HANDOFF_EXTRA)

.PHONY: handoff handoff-bad

handoff: $(TOP_ABSTRACT_VIEWS) $(HANDOFF_SDC_CHAIN) $(HANDOFF_SDC_TOP)
	@missing=0; for entry in $(HANDOFF_FILES); do \
	    IFS=: read -r source destination target <<< "$$entry"; \
	    if [ ! -f "$$source" ]; then \
	        missing=$$((missing + 1)); \
	        if [ "$$target" = checkout ]; then echo "handoff: $$source is missing from the checkout"; \
	        else echo "handoff: $$source is missing, run make $$target"; fi; \
	    fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: $$missing inputs missing, nothing copied"; exit 1; fi
	rm -rf $(HANDOFF).partial
	@for entry in $(HANDOFF_FILES); do \
	    IFS=: read -r source destination target <<< "$$entry"; \
	    mkdir -p $(HANDOFF).partial/$$(dirname $$destination); \
	    cp --preserve=timestamps $$source $(HANDOFF).partial/$$destination; \
	done
	@cd $(HANDOFF).partial; { \
	    echo "# Bolsena-BSC hand-off, written by make handoff"; \
	    echo "# commit $$(git -C $(CURDIR) rev-parse HEAD)"; \
	    echo "# files changed or added since that commit: $$(git -C $(CURDIR) status --porcelain | wc -l)"; \
	    $(if $(HANDOFF_WITHOUT_SIGNOFF),echo "# left out: the sign-off reports of both levels";) \
	    echo "# check with: grep -v '^#' MANIFEST.txt | sha256sum -c"; \
	    find . -type f ! -name MANIFEST.txt -printf '%P\n' | LC_ALL=C sort | xargs sha256sum; \
	} > MANIFEST.txt
	rm -rf $(HANDOFF)
	mv $(HANDOFF).partial $(HANDOFF)
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF)/MANIFEST.txt) files in $(HANDOFF)"
	$(if $(HANDOFF_WITHOUT_SIGNOFF),@echo "handoff: the sign-off reports of both levels are left out")

# The hand-off must stop, and copy nothing, when an input is missing
HANDOFF_BAD := $(BUILD)/handoff_bad

handoff-bad:
	@rm -rf $(HANDOFF_BAD) $(HANDOFF_BAD).partial
	@status=0; $(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_BAD) HANDOFF_POWER=$(BUILD)/no_power_run \
	    > $(HANDOFF_BAD).log 2>&1 || status=$$?; \
	cat $(HANDOFF_BAD).log; \
	if [ $$status -eq 0 ]; then echo "handoff-bad: a hand-off without the power summary passed"; exit 1; fi; \
	grep -qF "handoff: $(BUILD)/no_power_run/summary.txt is missing, run make power-routed" $(HANDOFF_BAD).log \
	    || { echo "handoff-bad: missing: the message naming power-routed"; exit 1; }; \
	if [ -e $(HANDOFF_BAD) ] || [ -e $(HANDOFF_BAD).partial ]; then \
	    echo "handoff-bad: files were copied"; exit 1; fi; \
	echo "handoff-bad: the hand-off failed as expected"
