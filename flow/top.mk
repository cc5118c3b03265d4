# Top level (bsc): synthesis with the chain partition as a black box, the
# floorplan of eight partitions under the spine, placement of the spine, its
# clock trees, routing and the GDS with the partitions merged in

TOP := $(BUILD)/bsc
TOP_NAME := bsc
TOP_SDC := constraints/bsc.sdc
TOP_RTL = $(shell $(PYTHON) flow/top/rtl_top.py $(TOP_NAME) --package bsc_pkg.sv --package bsc_revision_pkg.sv --block bsc_chain)
TOP_NETLIST := $(TOP)/synth/$(TOP_NAME).v
TOP_THREADS := 4

# Partition views from the partition flow: its LEF and its slow-corner timing,
# and from the clock tree on its fast-corner timing and its GDS
CHAIN_ABSTRACT ?= $(CHAIN)/abstract
CHAIN_VIEWS = $(CHAIN_ABSTRACT)/bsc_chain.lef $(CHAIN_ABSTRACT)/bsc_chain_slow.lib
CHAIN_CORNER_VIEWS = $(CHAIN_VIEWS) $(CHAIN_ABSTRACT)/bsc_chain_fast.lib
CHAIN_GDS ?= $(CHAIN)/final.gds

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
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7

# Clock trees (ps)
TOP_MAX_SKEW := 20
TOP_MAX_SLEW := 60
TOP_HOLD_MARGIN := 5

# Global routing
TOP_LAYER_ADJUSTMENT := 0.15

TOP_LAYOUT_ENV = LIBS="$(LIBS_SS)" LIBS_FAST="$(LIBS_FF)" SDC=$(TOP_SDC) OUT=$(TOP) NETLIST=$(TOP_NETLIST) \
    CHAIN_LEF=$(CHAIN_ABSTRACT)/bsc_chain.lef CHAIN_LIB=$(CHAIN_ABSTRACT)/bsc_chain_slow.lib \
    CHAIN_LIB_FAST=$(CHAIN_ABSTRACT)/bsc_chain_fast.lib \
    PYTHON=$(PYTHON) TAP_CELL=$(TOP_TAP_CELL) TOP_SPINE_HEIGHT=$(TOP_SPINE_HEIGHT) \
    TOP_CHANNEL=$(TOP_CHANNEL) TOP_SIDE_MARGIN=$(TOP_SIDE_MARGIN) TOP_SOUTH_MARGIN=$(TOP_SOUTH_MARGIN) \
    TOP_ROW_HALO=$(TOP_ROW_HALO) TOP_CORE_SPACE=$(TOP_CORE_SPACE) TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
    TOP_SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
    TOP_MAX_SKEW=$(TOP_MAX_SKEW) TOP_MAX_SLEW=$(TOP_MAX_SLEW) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
    TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT)
TOP_CHECK = $(PYTHON) flow/check_top.py --order flow/top/pin_order.txt \
    --chain-lef $(CHAIN_ABSTRACT)/bsc_chain.lef --spine $(TOP_SPINE_RANGE) --channel $(TOP_CHANNEL)
TOP_SCAN_CHECK = --scan $(LEFS)
TOP_PICTURE = QT_QPA_PLATFORM=offscreen CHAIN_LEF=$(CHAIN_ABSTRACT)/bsc_chain.lef \
    PICTURE_DIR=$(TOP)/pictures openroad -no_splash -exit flow/top/picture.tcl

TOP_FLOORPLAN_SCRIPTS := flow/top/floorplan.tcl flow/top/grid.tcl flow/pins_top.py flow/top/pin_order.txt \
    flow/bumps.py flow/chain/read_design.tcl flow/chain/checks.tcl flow/chain/scan_swap.tcl flow/top.mk
TOP_PLACE_SCRIPTS := flow/top/place.tcl flow/top/spares.tcl flow/spares.tcl flow/top/scan_stitch.tcl flow/chain/read_design.tcl \
    flow/chain/checks.tcl flow/top.mk
TOP_CTS_SCRIPTS := flow/top/cts.tcl flow/chain/scan_restitch.tcl flow/top/corners.tcl flow/chain/checks.tcl flow/top.mk
TOP_GLOBAL_ROUTE_SCRIPTS := flow/top/global_route.tcl flow/top/corners.tcl flow/top.mk
TOP_ROUTE_SCRIPTS := flow/top/route.tcl flow/top/corners.tcl flow/top.mk
TOP_ECO_SCRIPTS := flow/top/eco.tcl flow/top/clock_balance.tcl flow/top/corners.tcl flow/top.mk
TOP_FINISH_SCRIPTS := flow/top/finish.tcl flow/top/corners.tcl flow/chain/checks.tcl flow/top.mk

.PHONY: synth-top floorplan-top place-top cts-top global-route-top route-top eco-top finish-top gds-top \
    sources-top check-top check-top-sources check-top-bad check-top-scan-bad pictures-top

synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb
cts-top: $(TOP)/cts.odb
global-route-top: $(TOP)/global_route.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb $(TOP)/final.odb
finish-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

$(TOP)/synth.sum $(TOP_NETLIST) $(TOP)/floorplan.odb $(TOP)/place.odb $(TOP)/cts.odb $(TOP)/global_route.odb \
    $(TOP)/route.odb $(TOP)/eco.odb $(TOP)/final.odb: private THREADS := $(TOP_THREADS)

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
$(TOP)/floorplan.sum: FORCE $(TOP_NETLIST) $(CHAIN_VIEWS)
	@$(call checksum,$@,$(TOP_NETLIST) $(TOP_SDC) $(CHAIN_VIEWS) $(TOP_FLOORPLAN_SCRIPTS) tools/tools.mk)

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum $(TOP_NETLIST) $(CHAIN_VIEWS)
	time $(TOP_LAYOUT_ENV) $(LAYOUT_RUN) flow/top/floorplan.tcl 2>&1 | tee $(TOP)/floorplan.log
	$(TOP_CHECK) --def $(TOP)/floorplan.def --stage floorplan | tee $(TOP)/floorplan_check.txt

# Placement of the spine, with the bump sources for the IR run
$(TOP)/place.sum: FORCE $(TOP)/floorplan.odb $(CHAIN_VIEWS)
	@$(call checksum,$@,$(TOP)/floorplan.odb $(TOP_SDC) $(CHAIN_VIEWS) $(TOP_PLACE_SCRIPTS) tools/tools.mk)

$(TOP)/place.odb: $(TOP)/place.sum $(TOP)/floorplan.odb
	time $(TOP_LAYOUT_ENV) $(LAYOUT_RUN) flow/top/place.tcl 2>&1 | tee $(TOP)/place.log
	$(TOP_CHECK) --def $(TOP)/place.def $(TOP_SCAN_CHECK) | tee $(TOP)/place_check.txt
	mkdir -p $(TOP)/bumps
	$(PYTHON) flow/bumps.py --def $(TOP)/place.def --sources $(TOP)/bumps/sources.toml \
	    --table $(TOP)/bumps/bumps.txt
	PICTURE_DEF=$(TOP)/place.def PICTURE_NAME=place $(TOP_PICTURE)

# Clock trees at the slow and fast corners, with the partition clock pins
# reached early by the partition's own insertion delay
$(TOP)/cts.sum: FORCE $(TOP)/place.odb $(CHAIN_CORNER_VIEWS)
	@$(call checksum,$@,$(TOP)/place.odb $(TOP_SDC) $(CHAIN_CORNER_VIEWS) $(TOP_CTS_SCRIPTS) tools/tools.mk)

$(TOP)/cts.odb: $(TOP)/cts.sum $(TOP)/place.odb $(CHAIN_CORNER_VIEWS)
	time $(TOP_LAYOUT_ENV) $(LAYOUT_RUN) flow/top/cts.tcl 2>&1 | tee $(TOP)/cts.log

# Global routing with its repair, then detailed routing
$(TOP)/global_route.sum: FORCE $(TOP)/cts.odb $(CHAIN_CORNER_VIEWS)
	@$(call checksum,$@,$(TOP)/cts.odb $(TOP_SDC) $(CHAIN_CORNER_VIEWS) $(TOP_GLOBAL_ROUTE_SCRIPTS) \
	    tools/tools.mk)

$(TOP)/global_route.odb: $(TOP)/global_route.sum $(TOP)/cts.odb
	time $(TOP_LAYOUT_ENV) $(LAYOUT_RUN) flow/top/global_route.tcl 2>&1 | tee $(TOP)/global_route.log

$(TOP)/route.sum: FORCE $(TOP)/global_route.odb $(CHAIN_CORNER_VIEWS)
	@$(call checksum,$@,$(TOP)/global_route.odb $(TOP_SDC) $(CHAIN_CORNER_VIEWS) $(TOP_ROUTE_SCRIPTS) \
	    tools/tools.mk)

$(TOP)/route.odb: $(TOP)/route.sum $(TOP)/global_route.odb
	time $(TOP_LAYOUT_ENV) $(LAYOUT_RUN) flow/top/route.tcl 2>&1 | tee $(TOP)/route.log

# ECO on the routed database, which takes hold buffers off the paths that
# still miss setup at the slow corner
$(TOP)/eco.sum: FORCE $(TOP)/route.odb $(CHAIN_CORNER_VIEWS)
	@$(call checksum,$@,$(TOP)/route.odb $(TOP_SDC) $(CHAIN_CORNER_VIEWS) $(TOP_ECO_SCRIPTS) tools/tools.mk)

$(TOP)/eco.odb: $(TOP)/eco.sum $(TOP)/route.odb
	time $(TOP_LAYOUT_ENV) $(LAYOUT_RUN) flow/top/eco.tcl 2>&1 | tee $(TOP)/eco.log

# Fill, the final database, its netlist and the layout checks, from the ECO's
# result. The finish reads the database named route.odb in its output folder,
# so it runs in a folder of its own where that name points at eco.odb, and its
# outputs are moved up beside the other stages.
TOP_FINISH_DIR := $(TOP)/eco_finish

$(TOP)/finish.sum: FORCE $(TOP)/eco.odb $(CHAIN_CORNER_VIEWS)
	@$(call checksum,$@,$(TOP)/eco.odb $(TOP_SDC) $(CHAIN_CORNER_VIEWS) $(TOP_FINISH_SCRIPTS) tools/tools.mk)

$(TOP)/final.odb: $(TOP)/finish.sum $(TOP)/eco.odb
	mkdir -p $(TOP_FINISH_DIR)
	ln -sfn ../eco.odb $(TOP_FINISH_DIR)/route.odb
	ln -sfn ../reports $(TOP_FINISH_DIR)/reports
	time $(TOP_LAYOUT_ENV) OUT=$(TOP_FINISH_DIR) $(LAYOUT_RUN) flow/top/finish.tcl 2>&1 | tee $(TOP)/finish.log
	mv $(TOP_FINISH_DIR)/final.def $(TOP_FINISH_DIR)/final.v $(TOP_FINISH_DIR)/final.spef $(TOP)/
	mv $(TOP_FINISH_DIR)/final.odb $@
	$(TOP_CHECK) --def $(TOP)/final.def $(TOP_SCAN_CHECK) | tee $(TOP)/final_check.txt
	$(PYTHON) flow/bumps.py --def $(TOP)/final.def --sources $(TOP)/bumps/sources.toml \
	    --table $(TOP)/bumps/bumps.txt
	PICTURE_DEF=$(TOP)/final.def PICTURE_NAME=final $(TOP_PICTURE)

# The GDS with the kit's cells and each partition's own layout merged in. It
# is streamed beside the DEF, whose folder the LEF paths count from.
TOP_GDS_CELLS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TOP)/gds.sum: FORCE $(TOP)/final.odb $(CHAIN_GDS)
	@$(call checksum,$@,$(TOP)/final.def $(CHAIN_ABSTRACT)/bsc_chain.lef $(CHAIN_GDS) flow/top/gds.py \
	    flow/top.mk)

$(TOP)/final.gds: $(TOP)/gds.sum $(TOP)/final.odb $(CHAIN_GDS)
	time $(PYTHON) flow/top/gds.py --def $(TOP)/final.def --lef $(LEFS) $(CHAIN_ABSTRACT)/bsc_chain.lef \
	    --gds $(TOP_GDS_CELLS) --tech $(KIT_DIR)/KLayout/asap7.lyt --partition bsc_chain=$(CHAIN_GDS) \
	    --blank fakeram_256x64 \
	    -o $@ 2>&1 | tee $(TOP)/gds.log

# Sign-off's IR sources, one set of points along each M9 strap under each
# bump. sources-top rewrites them in the sign-off configuration, and
# check-top-sources fails while the committed ones differ from the layout's.
TOP_SIGNOFF := signoff/bsc.common.toml

sources-top: $(TOP)/final.odb
	$(PYTHON) flow/bumps.py --def $(TOP)/final.def --config $(TOP_SIGNOFF)

check-top-sources: $(TOP)/final.odb
	$(PYTHON) flow/bumps.py --def $(TOP)/final.def --config $(TOP_SIGNOFF) --check

# Pin sides and order, partitions, channels, layers, supply straps and scan chains
check-top: $(TOP)/final.odb
	$(TOP_CHECK) --def $(TOP)/final.def $(TOP_SCAN_CHECK)

pictures-top: $(TOP)/final.odb
	PICTURE_DEF=$(TOP)/floorplan.def PICTURE_NAME=floorplan $(TOP_PICTURE)
	PICTURE_DEF=$(TOP)/place.def PICTURE_NAME=place $(TOP_PICTURE)
	PICTURE_DEF=$(TOP)/final.def PICTURE_NAME=final $(TOP_PICTURE)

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
