# Top level (bsc): synthesis with the chain partition as a black box, the
# floorplan of eight partitions under the spine, and placement of the spine

TOP := $(BUILD)/bsc
TOP_NAME := bsc
TOP_SDC := constraints/bsc.sdc
TOP_RTL = $(shell $(PYTHON) flow/top/rtl_top.py $(TOP_NAME) --package bsc_pkg.sv --block bsc_chain)
TOP_NETLIST := $(TOP)/synth/$(TOP_NAME).v
TOP_THREADS := 4

# Partition views from the partition flow: its LEF and its slow-corner timing
CHAIN_ABSTRACT ?= $(CHAIN)/abstract
CHAIN_VIEWS = $(CHAIN_ABSTRACT)/bsc_chain.lef $(CHAIN_ABSTRACT)/bsc_chain_slow.lib

# Floorplan (um)
TOP_SPINE_HEIGHT := 36
TOP_SPINE_RANGE := 30 40
TOP_CHANNEL := 10
TOP_SIDE_MARGIN := 5
TOP_SOUTH_MARGIN := 1
TOP_ROW_HALO := 0.54
TOP_CORE_SPACE := 0.54
TOP_TAP_CELL := TAPCELL_ASAP7_75t_L

# Placement
TOP_PLACE_DENSITY := 0.9

TOP_LAYOUT_ENV = LIBS="$(LIBS_SS)" SDC=$(TOP_SDC) OUT=$(TOP) NETLIST=$(TOP_NETLIST) \
    CHAIN_LEF=$(CHAIN_ABSTRACT)/bsc_chain.lef CHAIN_LIB=$(CHAIN_ABSTRACT)/bsc_chain_slow.lib \
    PYTHON=$(PYTHON) TAP_CELL=$(TOP_TAP_CELL) TOP_SPINE_HEIGHT=$(TOP_SPINE_HEIGHT) \
    TOP_CHANNEL=$(TOP_CHANNEL) TOP_SIDE_MARGIN=$(TOP_SIDE_MARGIN) TOP_SOUTH_MARGIN=$(TOP_SOUTH_MARGIN) \
    TOP_ROW_HALO=$(TOP_ROW_HALO) TOP_CORE_SPACE=$(TOP_CORE_SPACE) TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY)
TOP_CHECK = $(PYTHON) flow/check_top.py --order flow/top/pin_order.txt \
    --chain-lef $(CHAIN_ABSTRACT)/bsc_chain.lef --spine $(TOP_SPINE_RANGE) --channel $(TOP_CHANNEL)
TOP_SCAN_CHECK = --scan $(LEFS)
TOP_PICTURE = QT_QPA_PLATFORM=offscreen CHAIN_LEF=$(CHAIN_ABSTRACT)/bsc_chain.lef \
    PICTURE_DIR=$(TOP)/pictures openroad -no_splash -exit flow/top/picture.tcl

TOP_FLOORPLAN_SCRIPTS := flow/top/floorplan.tcl flow/top/grid.tcl flow/pins_top.py flow/top/pin_order.txt \
    flow/bumps.py flow/chain/read_design.tcl flow/chain/checks.tcl flow/chain/scan_swap.tcl flow/top.mk
TOP_PLACE_SCRIPTS := flow/top/place.tcl flow/top/scan_stitch.tcl flow/chain/read_design.tcl \
    flow/chain/checks.tcl flow/top.mk

.PHONY: synth-top floorplan-top place-top check-top check-top-bad check-top-scan-bad pictures-top

synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb

$(TOP)/synth.sum $(TOP_NETLIST) $(TOP)/floorplan.odb $(TOP)/place.odb: private THREADS := $(TOP_THREADS)

# Synthesis: the partition is a cell of its own Liberty view
$(TOP)/synth.sum: FORCE $(CHAIN_VIEWS)
	@$(call checksum,$@,$(TOP_RTL) $(TOP_SDC) $(CHAIN_VIEWS) tools/synth.tcl tools/tools.mk \
	    flow/top/rtl_top.py flow/rtl_files.py)

$(TOP_NETLIST): private LIBS_SS += $(CHAIN_ABSTRACT)/bsc_chain_slow.lib
$(TOP_NETLIST): private LEFS += $(CHAIN_ABSTRACT)/bsc_chain.lef
$(TOP_NETLIST): $(TOP)/synth.sum $(CHAIN_VIEWS)
	mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) > $(TOP)/synth/rtl_files.txt
	$(SYNTH_VERSION) > $(TOP)/synth/version.txt
	time $(SYNTH_RUN) $(TOP_NAME) $(TOP_SDC) $(TOP)/synth/rtl_files.txt $(TOP)/synth 2>&1 \
	    | tee $(TOP)/synth/synth.log

# Floorplan: die, partitions, pins, taps and grid
$(TOP)/floorplan.sum: FORCE $(TOP_NETLIST)
	@$(call checksum,$@,$(TOP_NETLIST) $(TOP_SDC) $(CHAIN_VIEWS) $(TOP_FLOORPLAN_SCRIPTS) tools/tools.mk)

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum $(TOP_NETLIST) $(CHAIN_VIEWS)
	time $(TOP_LAYOUT_ENV) $(LAYOUT_RUN) flow/top/floorplan.tcl 2>&1 | tee $(TOP)/floorplan.log
	$(TOP_CHECK) --def $(TOP)/floorplan.def --stage floorplan | tee $(TOP)/floorplan_check.txt

# Placement of the spine, with the bump sources for the IR run
$(TOP)/place.sum: FORCE $(TOP)/floorplan.odb
	@$(call checksum,$@,$(TOP)/floorplan.odb $(TOP_SDC) $(CHAIN_VIEWS) $(TOP_PLACE_SCRIPTS) tools/tools.mk)

$(TOP)/place.odb: $(TOP)/place.sum $(TOP)/floorplan.odb
	time $(TOP_LAYOUT_ENV) $(LAYOUT_RUN) flow/top/place.tcl 2>&1 | tee $(TOP)/place.log
	$(TOP_CHECK) --def $(TOP)/place.def $(TOP_SCAN_CHECK) | tee $(TOP)/place_check.txt
	mkdir -p $(TOP)/bumps
	$(PYTHON) flow/bumps.py --def $(TOP)/place.def --sources $(TOP)/bumps/sources.toml \
	    --table $(TOP)/bumps/bumps.txt
	PICTURE_DEF=$(TOP)/place.def PICTURE_NAME=place $(TOP_PICTURE)

# Pin sides and order, partitions, channels, layers, supply straps and scan chains
check-top: $(TOP)/place.odb
	$(TOP_CHECK) --def $(TOP)/place.def $(TOP_SCAN_CHECK)

pictures-top: $(TOP)/place.odb
	PICTURE_DEF=$(TOP)/floorplan.def PICTURE_NAME=floorplan $(TOP_PICTURE)
	PICTURE_DEF=$(TOP)/place.def PICTURE_NAME=place $(TOP_PICTURE)

# The same check must fail on a floorplan that breaks each rule
BAD_TOP_FLOORPLAN := tests/cases/bad_top_floorplan
check-top-bad:
	@mkdir -p $(BUILD); status=0; $(PYTHON) flow/check_top.py --def $(BAD_TOP_FLOORPLAN)/floorplan.def \
	    --order flow/top/pin_order.txt --chain-lef $(BAD_TOP_FLOORPLAN)/bsc_chain.lef \
	    > $(BUILD)/check_top_bad.log || status=$$?; \
	cat $(BUILD)/check_top_bad.log; \
	if [ $$status -ne 1 ]; then echo "check-top-bad: expected exit 1, got $$status"; exit 1; fi; \
	while IFS= read -r line; do \
	    grep -F "FAIL" $(BUILD)/check_top_bad.log | grep -qF -- "$$line" \
	        || { echo "check-top-bad: missing: $$line"; exit 1; }; \
	done < $(BAD_TOP_FLOORPLAN)/expected.txt; \
	echo "check-top-bad: the check failed as expected"

# The scan check must fail on chains that break each rule
BAD_TOP_SCAN := tests/cases/bad_top_scan
check-top-scan-bad:
	@mkdir -p $(BUILD); status=0; $(PYTHON) flow/check_top.py --def $(BAD_TOP_SCAN)/place.def \
	    --order flow/top/pin_order.txt --chain-lef $(BAD_TOP_SCAN)/bsc_chain.lef --scan $(LEFS) \
	    > $(BUILD)/check_top_scan_bad.log || status=$$?; \
	grep -F "FAIL" $(BUILD)/check_top_scan_bad.log | grep -i "scan\|chain\|flop" || true; \
	if [ $$status -ne 1 ]; then echo "check-top-scan-bad: expected exit 1, got $$status"; exit 1; fi; \
	while IFS= read -r line; do \
	    grep -F "FAIL" $(BUILD)/check_top_scan_bad.log | grep -qF -- "$$line" \
	        || { echo "check-top-scan-bad: missing: $$line"; exit 1; }; \
	done < $(BAD_TOP_SCAN)/expected.txt; \
	echo "check-top-scan-bad: the check failed as expected"

CI_TARGETS += check-top-bad check-top-scan-bad
