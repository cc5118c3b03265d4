# Bolsena-BSC build and layout (tools/README.rst names the tool of each step)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := ci

PYTHON ?= python3
BUILD := build

include tools/tools.mk

# ASAP7 views at the slow corner
# LVT comes first, as it gives the flops and clock buffers, and the SRAM comes
# last, because its Liberty has other units
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT_DIR)/lib/NLDM
VTS := LVT SLVT
LIB_GROUPS := AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz OA_@_SS_nldm_211120.lib.gz \
    SEQ_@_SS_nldm_220123.lib SIMPLE_@_SS_nldm_211120.lib.gz
LIBS_SS := $(foreach vt,$(VTS),$(foreach group,$(LIB_GROUPS),$(KIT_LIB)/asap7sc7p5t_$(subst @,$(vt),$(group)))) \
    $(KIT_LIB)/fakeram_256x64.lib
LIBS_FF := $(subst _SS_,_FF_,$(LIBS_SS))
LIBS_TT := $(subst _SS_,_TT_,$(LIBS_SS))

# Power and IR drop at the slow corner, where the specification sets its targets
LIBS_POWER := $(LIBS_SS)

LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/fakeram_256x64.lef

# Cells barred in every stage
# DFFHQx4 has no scan twin, and the scan flops come in after the floorplan.
# The small xp cells are barred as in the kit's own flow, to ease routing.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL*

export KIT_DIR LEFS DONT_USE THREADS

# A stage reruns when the checksum of its inputs changes, not their dates.
# $(call checksum,FILE,INPUTS) rewrites FILE only if the sums differ.
checksum = mkdir -p $(dir $1); { sha256sum $2; echo "$(LIBS_SS) $(DONT_USE)"; } > $1.new; \
    if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi

.PHONY: FORCE

# ---------------------------------------------------------------------------
# Chain partition

CHAIN := $(BUILD)/bsc_chain

# IR hot-spot ECO databases of both levels (flow/eco/)
CHAIN_ECO := $(BUILD)/bsc_chain_eco
TOP_ECO := $(BUILD)/bsc_eco
CHAIN_TOP := bsc_chain
CHAIN_SDC := constraints/bsc_chain.sdc
CHAIN_RTL = $(shell $(PYTHON) flow/rtl_files.py $(CHAIN_TOP) --package bsc_pkg.sv)
CHAIN_NETLIST := $(CHAIN)/synth/$(CHAIN_TOP).v
CHAIN_PLAN := $(CHAIN)/plan
CHAIN_LAYOUT_ENV = LIBS="$(LIBS_SS)" LIBS_FAST="$(LIBS_FF)" TOP=$(CHAIN_TOP) SDC=$(CHAIN_SDC) OUT=$(CHAIN) \
    PLAN=$(CHAIN_PLAN).tcl NETLIST=$(CHAIN_NETLIST)

FLOORPLAN_SCRIPTS := flow/floorplan.py flow/netlist_ports.py flow/chain/settings.toml flow/chain/pin_order.txt \
    flow/chain/floorplan.tcl flow/chain/read_design.tcl flow/chain/scan_swap.tcl flow/chain/pdn.tcl \
    flow/chain/checks.tcl
PLACE_SCRIPTS := flow/chain/place.tcl flow/chain/read_design.tcl flow/chain/spares.tcl flow/spares.tcl \
    flow/chain/scan_stitch.tcl flow/chain/checks.tcl
CTS_SCRIPTS := flow/chain/cts.tcl flow/spare_clocks.tcl flow/chain/scan_restitch.tcl flow/chain/corners.tcl \
    flow/chain/checks.tcl
GLOBAL_ROUTE_SCRIPTS := flow/chain/global_route.tcl flow/chain/corners.tcl
ROUTE_SCRIPTS := flow/chain/route.tcl flow/chain/corners.tcl
FINISH_SCRIPTS := flow/chain/finish.tcl flow/chain/corners.tcl flow/chain/checks.tcl flow/chain/gds.py
ABSTRACT_SCRIPTS := flow/chain/abstract.tcl flow/chain/read_design.tcl constraints/bsc_chain_views.sdc $(CHAIN_SDC)

.PHONY: synth-chain floorplan-chain place-chain cts-chain route-chain finish-chain abstract-chain check-chain \
    check-chain-final \
    check-chain-bad equiv-chain early-chain signoff-chain pins-chain ci-chain

synth-chain: $(CHAIN_NETLIST)
floorplan-chain: $(CHAIN)/floorplan.odb
place-chain: $(CHAIN)/place.odb
cts-chain: $(CHAIN)/cts.odb
route-chain: $(CHAIN)/route.odb
finish-chain: $(CHAIN)/final.gds

$(CHAIN)/synth.sum: FORCE
	@$(call checksum,$@,$(CHAIN_RTL) $(CHAIN_SDC) tools/synth.tcl tools/tools.mk flow/rtl_files.py)

$(CHAIN_NETLIST): $(CHAIN)/synth.sum
	mkdir -p $(@D)
	printf '%s\n' $(CHAIN_RTL) > $(CHAIN)/synth/rtl_files.txt
	$(SYNTH_VERSION) > $(CHAIN)/synth/version.txt
	time $(SYNTH_RUN) $(CHAIN_TOP) $(CHAIN_SDC) $(CHAIN)/synth/rtl_files.txt $(CHAIN)/synth 2>&1 \
	    | tee $(CHAIN)/synth/synth.log
	$(PYTHON) flow/cell_report.py $@ --top $(CHAIN_TOP) --stage synthesis | tee $(CHAIN)/synth/cells.txt

$(CHAIN)/floorplan.sum: FORCE $(CHAIN_NETLIST)
	@$(call checksum,$@,$(CHAIN_NETLIST) $(CHAIN_SDC) $(FLOORPLAN_SCRIPTS) tools/tools.mk)

$(CHAIN)/floorplan.odb: $(CHAIN)/floorplan.sum $(CHAIN_NETLIST)
	$(PYTHON) flow/floorplan.py --settings flow/chain/settings.toml --netlist $(CHAIN_NETLIST) \
	    --top $(CHAIN_TOP) --pin-order flow/chain/pin_order.txt --lef $(LEFS) \
	    --tcl $(CHAIN_PLAN).tcl --json $(CHAIN_PLAN).json
	time $(CHAIN_LAYOUT_ENV) $(LAYOUT_RUN) flow/chain/floorplan.tcl 2>&1 | tee $(CHAIN)/floorplan.log

$(CHAIN)/place.sum: FORCE $(CHAIN)/floorplan.odb
	@$(call checksum,$@,$(CHAIN)/floorplan.odb $(CHAIN_PLAN).tcl $(CHAIN_SDC) $(PLACE_SCRIPTS) tools/tools.mk)

$(CHAIN)/place.odb: $(CHAIN)/place.sum $(CHAIN)/floorplan.odb
	time $(CHAIN_LAYOUT_ENV) $(LAYOUT_RUN) flow/chain/place.tcl 2>&1 | tee $(CHAIN)/place.log
	$(PYTHON) flow/cell_report.py $(CHAIN)/place.def --stage placement | tee $(CHAIN)/place_cells.txt

# Clock tree and the repair behind it, at the slow and fast corners
$(CHAIN)/cts.sum: FORCE $(CHAIN)/place.odb
	@$(call checksum,$@,$(CHAIN)/place.odb $(CHAIN_PLAN).tcl $(CHAIN_SDC) $(CTS_SCRIPTS) tools/tools.mk)

$(CHAIN)/cts.odb: $(CHAIN)/cts.sum $(CHAIN)/place.odb
	time $(CHAIN_LAYOUT_ENV) $(LAYOUT_RUN) flow/chain/cts.tcl 2>&1 | tee $(CHAIN)/cts.log

# Global routing with its repair, then detailed routing
$(CHAIN)/global_route.sum: FORCE $(CHAIN)/cts.odb
	@$(call checksum,$@,$(CHAIN)/cts.odb $(CHAIN_PLAN).tcl $(CHAIN_SDC) $(GLOBAL_ROUTE_SCRIPTS) tools/tools.mk)

$(CHAIN)/global_route.odb: $(CHAIN)/global_route.sum $(CHAIN)/cts.odb
	time $(CHAIN_LAYOUT_ENV) $(LAYOUT_RUN) flow/chain/global_route.tcl 2>&1 | tee $(CHAIN)/global_route.log

$(CHAIN)/route.sum: FORCE $(CHAIN)/global_route.odb
	@$(call checksum,$@,$(CHAIN)/global_route.odb $(CHAIN_PLAN).tcl $(CHAIN_SDC) $(ROUTE_SCRIPTS) tools/tools.mk)

$(CHAIN)/route.odb: $(CHAIN)/route.sum $(CHAIN)/global_route.odb
	time $(CHAIN_LAYOUT_ENV) $(LAYOUT_RUN) flow/chain/route.tcl 2>&1 | tee $(CHAIN)/route.log

# Fill, the final database and its netlist, then the GDS with the kit's cell
# layouts merged in
CHAIN_GDS_CELLS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(CHAIN)/finish.sum: FORCE $(CHAIN)/route.odb
	@$(call checksum,$@,$(CHAIN)/route.odb $(CHAIN_SDC) $(FINISH_SCRIPTS) tools/tools.mk)

$(CHAIN)/final.odb: $(CHAIN)/finish.sum $(CHAIN)/route.odb
	time $(CHAIN_LAYOUT_ENV) $(LAYOUT_RUN) flow/chain/finish.tcl 2>&1 | tee $(CHAIN)/finish.log
	$(PYTHON) flow/cell_report.py $(CHAIN)/final.def --stage final | tee $(CHAIN)/final_cells.txt

$(CHAIN)/final.gds: $(CHAIN)/final.odb
	time $(PYTHON) flow/chain/gds.py --def $(CHAIN)/final.def --lef $(LEFS) --gds $(CHAIN_GDS_CELLS) \
	    --tech $(KIT_DIR)/KLayout/asap7.lyt --blank fakeram_256x64 -o $@ 2>&1 | tee $(CHAIN)/gds.log

# Views for the top: the LEF and one Liberty view for each corner, each
# written in a session of its own
CHAIN_ABSTRACT_VIEWS := $(CHAIN)/abstract/$(CHAIN_TOP).lef $(foreach corner,slow fast typical,\
    $(CHAIN)/abstract/$(CHAIN_TOP)_$(corner).lib)
VIEW_LIBS_slow = $(LIBS_SS)
VIEW_LIBS_fast = $(LIBS_FF)
VIEW_LIBS_typical = $(LIBS_TT)

abstract-chain: $(CHAIN_ABSTRACT_VIEWS)

$(CHAIN)/abstract.sum: FORCE $(CHAIN)/final.odb
	@$(call checksum,$@,$(CHAIN)/final.odb $(ABSTRACT_SCRIPTS) tools/tools.mk)

$(CHAIN)/abstract/$(CHAIN_TOP).lef: $(CHAIN)/abstract.sum $(CHAIN)/final.odb
	mkdir -p $(@D)
	time $(CHAIN_LAYOUT_ENV) VIEW=lef VIEW_FILE=$@ $(LAYOUT_RUN) flow/chain/abstract.tcl 2>&1 \
	    | tee $(CHAIN)/abstract/lef.log

$(CHAIN)/abstract/$(CHAIN_TOP)_%.lib: $(CHAIN)/abstract.sum $(CHAIN)/final.odb
	mkdir -p $(@D)
	time LIBS="$(VIEW_LIBS_$*)" TOP=$(CHAIN_TOP) SDC=constraints/bsc_chain_views.sdc OUT=$(CHAIN) \
	    VIEW=$* VIEW_FILE=$@ $(LAYOUT_RUN) flow/chain/abstract.tcl 2>&1 | tee $(CHAIN)/abstract/$*.log

# Floorplan, pins, SRAMs, layers, scan flops and Vt share of the placed layout
check-chain: $(CHAIN)/place.odb
	$(PYTHON) flow/check_floorplan.py --def $(CHAIN)/place.def --floorplan-def $(CHAIN)/floorplan.def \
	    --plan $(CHAIN_PLAN).json \
	    --pin-order flow/chain/pin_order.txt --lef $(LEFS)

# The same checks on the final layout, whose chains were stitched again after
# the clock tree
check-chain-final: $(CHAIN)/final.odb
	$(PYTHON) flow/check_floorplan.py --def $(CHAIN)/final.def --floorplan-def $(CHAIN)/floorplan.def \
	    --plan $(CHAIN_PLAN).json --pin-order flow/chain/pin_order.txt --lef $(LEFS)

# The same check must fail on a layout that breaks each rule
BAD_FLOORPLAN := tests/cases/bad_floorplan
check-chain-bad:
	@mkdir -p $(BUILD); status=0; $(PYTHON) flow/check_floorplan.py --def $(BAD_FLOORPLAN)/place.def \
	    --floorplan-def $(BAD_FLOORPLAN)/place.def --plan $(BAD_FLOORPLAN)/plan.json \
	    --pin-order $(BAD_FLOORPLAN)/pin_order.txt --lef $(LEFS) > $(BUILD)/check_chain_bad.log || status=$$?; \
	cat $(BUILD)/check_chain_bad.log; \
	if [ $$status -ne 1 ]; then echo "check-chain-bad: expected exit 1, got $$status"; exit 1; fi; \
	while IFS= read -r line; do \
	    grep -qF -- "$$line" $(BUILD)/check_chain_bad.log || { echo "check-chain-bad: missing: $$line"; exit 1; }; \
	done < $(BAD_FLOORPLAN)/expected.txt; \
	echo "check-chain-bad: the check failed as expected"

$(CHAIN)/equiv.sum: FORCE $(CHAIN)/final.odb
	@$(call checksum,$@,$(CHAIN)/final.v $(CHAIN_NETLIST) $(CHAIN_RTL) tools/equiv.sh tools/equiv_job.yaml \
	    flow/netlist_strip.py)

$(CHAIN)/equiv.pass: $(CHAIN)/equiv.sum $(CHAIN)/final.odb
	time $(EQUIV_RUN) $(CHAIN_TOP) $(CHAIN)/final.v $(CHAIN)/synth/stages $(CHAIN)/synth/rtl_files.txt \
	    $(CHAIN)/equiv 2>&1 | tee $(CHAIN)/equiv.log
	touch $@

equiv-chain: $(CHAIN)/equiv.pass

# The SRAM's power view for sign-off: the kit's Liberty without internal or
# leakage power, since the limits count each SRAM at 2.5 mW
SRAM_POWER_VIEW := $(BUILD)/views/fakeram_256x64_power.lib

$(SRAM_POWER_VIEW): flow/power/sram_power_view.py $(KIT_LIB)/fakeram_256x64.lib
	mkdir -p $(@D)
	$(PYTHON) flow/power/sram_power_view.py $(KIT_LIB)/fakeram_256x64.lib $@

# Sign-off's early checks of the constraints and taps on the placed layout
early-chain: $(CHAIN)/place.odb $(SRAM_POWER_VIEW)
	@test -f signoff/bsc_chain.toml || { echo "early-chain: signoff/bsc_chain.toml is missing"; exit 1; }
	signoff run signoff/bsc_chain.toml --early $(CHAIN)/place.def

# The whole sign-off of the final layout. It takes several minutes and much of
# the machine's memory, so only one should run at a time, with SIGNOFF_JOBS=4
# where memory is short.
SIGNOFF_JOBS ?= 8
# SIGNOFF_FLAGS=--record writes a run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-chain: $(CHAIN)/final.gds $(SRAM_POWER_VIEW)
	@test -f signoff/bsc_chain.toml || { echo "signoff-chain: signoff/bsc_chain.toml is missing"; exit 1; }
	mkdir -p $(BUILD)/signoff
	time signoff run signoff/bsc_chain.toml --out $(BUILD)/signoff/bsc_chain -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 \
	    | tee $(BUILD)/signoff/bsc_chain.log

# Rewrites the README's picture of the routed partition
picture-chain: $(CHAIN)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=260.0 PICTURE_DEF=$(CHAIN)/final.def PICTURE_DIR=$(CHAIN)/pictures \
	    PICTURE_NAME=final openroad -no_splash -exit flow/chain/picture.tcl
	cp $(CHAIN)/pictures/final.png doc/pictures/bsc_chain_final.png

# Rewrites the committed pin order from the synthesized ports
pins-chain: $(CHAIN_NETLIST)
	$(PYTHON) flow/pin_order.py $(CHAIN_NETLIST) --top $(CHAIN_TOP) -o flow/chain/pin_order.txt

ci-chain: check-chain check-chain-final check-chain-bad equiv-chain abstract-chain finish-chain

# ---------------------------------------------------------------------------
# Top level and the whole block

CI_TARGETS := ci-chain
-include flow/top.mk
-include flow/verify.mk
-include flow/power.mk
-include flow/reports.mk
-include flow/handoff.mk
-include flow/eco/chain.mk
-include flow/eco/top.mk
-include flow/eco/signoff.mk
-include flow/mutants.mk
-include flow/bench_base.mk

# Rewrites the run records' picture of the routed top
.PHONY: picture-top
picture-top: pictures-top
	cp $(TOP)/pictures/final.png doc/pictures/bsc_top_final.png

# ---------------------------------------------------------------------------
# Continuous integration: the model's tests, the sign-off command's design,
# bench, coverage and mutant checks on the RTL, the partition flow with its checks and
# equivalence, and the early sign-off of both levels

.PHONY: ci model-test bench-ci mutants-ci early-ci signoff clean-chain
CI_OUT := $(BUILD)/signoff/ci

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

bench-ci: $(SRAM_POWER_VIEW)
	signoff run signoff/bsc.toml --only lock,design,bench,coverage --out $(CI_OUT)/bsc_bench -j $(THREADS)
	signoff run signoff/bsc_chain.toml --only lock,design,bench,coverage --out $(CI_OUT)/bsc_chain_bench -j $(THREADS)

mutants-ci: $(SRAM_POWER_VIEW)
	signoff run signoff/bsc.toml --only mutants --out $(CI_OUT)/bsc_mutants -j $(THREADS)

early-ci: $(CHAIN)/place.odb $(TOP)/place.odb $(SRAM_POWER_VIEW)
	signoff run signoff/bsc_chain.toml --early $(CHAIN)/place.def --out $(CI_OUT)/bsc_chain_early -j $(THREADS)
	signoff run signoff/bsc.toml --early $(TOP)/place.def --out $(CI_OUT)/bsc_early -j $(THREADS)

ci: model-test bench-ci mutants-ci $(CI_TARGETS) early-ci

# Both levels from a clean checkout to GDS, the whole sign-off of each level,
# both IR hot-spot ECOs and their sign-off, then the project's own scripts.
# The stages read reports that an earlier stage writes, so they go in phases:
# the partition's sign-off first (the top's levels check and the partition's
# ECO read its report), then the frozen top beside the partition's ECO, then
# the top's ECO. The scripts follow in four groups: the simulations and power
# runs, which write apart and run side by side, then the checks that read the
# power runs, then those that read the IR maps, then the hand-off, which
# gathers them all. The checks run one at a time, because several of them
# look at the power runs' checksum files, and two makes that rewrite one such
# file at once can fail or simulate again. A phase that fails does
# not stop the next, and the target fails at the end. The sign-off targets
# are phony, so each later phase marks the earlier ones done with -o.
.PHONY: signoff-top
# The committed IR sources must be the layout's bumps before the top is judged
signoff-top: $(TOP)/final.gds $(CHAIN_ABSTRACT_VIEWS) check-top-sources signoff-chain $(SRAM_POWER_VIEW)
	mkdir -p $(BUILD)/signoff
	time signoff run signoff/bsc.toml --out $(BUILD)/signoff/bsc -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 \
	    | tee $(BUILD)/signoff/bsc.log

SIGNOFF_RUNS := scan-sim reset-sim power-estimate power-routed
SIGNOFF_CHECKS := gated-clocks unit-power ir-maps ir-maps-eco flat-timing flat-timing-eco vt-mix layout-report \
    spare-report spare-report-bad base-compare-bad bench-base
SIGNOFF_DROPS := combined-ir combined-ir-eco ir-eco-goals
SIGNOFF_DONE := -o signoff-chain -o signoff-top -o signoff-chain-eco -o signoff-top-eco

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-chain || status=1; \
	$(MAKE) --no-print-directory -o signoff-chain signoff-top signoff-chain-eco || status=1; \
	$(MAKE) --no-print-directory -o signoff-chain -o signoff-top -o signoff-chain-eco signoff-top-eco || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_DONE) $(SIGNOFF_RUNS) || status=1; \
	$(MAKE) --no-print-directory -j1 $(SIGNOFF_DONE) $(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -j1 $(SIGNOFF_DONE) $(SIGNOFF_DROPS) || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_DONE) handoff || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a phase failed, see above"; fi; \
	exit $$status

clean-chain:
	rm -rf $(CHAIN)
