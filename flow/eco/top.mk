# Top IR ECO: supply straps over the spine's hot spots on the frozen routed top

CHAIN_ECO ?= $(BUILD)/bsc_chain_eco
TOP_ECO ?= $(BUILD)/bsc_eco
TOP_ECO_THREADS := 4

# Partition views of the ECO. Until the partition's ECO is built, point
# these at $(CHAIN)/abstract and $(CHAIN)/final.gds. They are named by their
# full path, so that this stage never starts a partition build.
TOP_ECO_CHAIN_VIEWS ?= $(CHAIN_ECO)/abstract
TOP_ECO_CHAIN_GDS ?= $(CHAIN_ECO)/final.gds
TOP_ECO_CHAIN_LEF = $(abspath $(TOP_ECO_CHAIN_VIEWS)/bsc_chain.lef)
TOP_ECO_CHAIN_LIBS = $(foreach corner,slow fast typical,$(abspath $(TOP_ECO_CHAIN_VIEWS)/bsc_chain_$(corner).lib))
TOP_ECO_CHAIN_FILES = $(TOP_ECO_CHAIN_LEF) $(TOP_ECO_CHAIN_LIBS) $(abspath $(TOP_ECO_CHAIN_GDS))

# The frozen top and the partition LEF it was built with, named by their full
# path so that make never rebuilds them
TOP_ECO_FROZEN = $(abspath $(TOP))
TOP_ECO_FROZEN_LEF = $(abspath $(CHAIN)/abstract/bsc_chain.lef)
TOP_ECO_FROZEN_FILES = $(TOP_ECO_FROZEN)/final.odb $(TOP_ECO_FROZEN)/final.spef $(TOP_ECO_FROZEN_LEF)

# Sign-off runs of the frozen levels: the top's instance powers at virus power
# and the partition's own power. The frozen top's sign-off drops only scale
# the estimate in its table.
TOP_ECO_SIGNOFF ?= $(BUILD)/signoff
TOP_ECO_POWER = $(TOP_ECO_SIGNOFF)/bsc/power/instances.tsv
TOP_ECO_CHAIN_REPORT = $(TOP_ECO_SIGNOFF)/bsc_chain/report.json
TOP_ECO_TOP_REPORT = $(TOP_ECO_SIGNOFF)/bsc/report.json
TOP_ECO_SIGNOFF_FILES = $(TOP_ECO_POWER) $(TOP_ECO_CHAIN_REPORT)
# The maps show the spine, above the partitions' single supply points
TOP_ECO_MAP_BOTTOM := 169
TOP_ECO_IR_REDUCTION := 0.2

# The sign-off takes 0.401 ohm per square on M7 to M9, which is the kit's M7
# rule. The estimate gives M8 and M9 the same, at their 0.040 um minimum
# width (kohm per um).
TOP_ECO_IR_ENV = LIBS="$(LIBS_POWER)" RC_SCRIPT=$(KIT_DIR)/setRC.tcl M8_RESISTANCE=1.0025e-2 \
    M9_RESISTANCE=1.0025e-2 SUPPLY=$(IR_SUPPLY) PARTITION_CELL=bsc_chain
TOP_ECO_IR_INPUTS = $(PYTHON) flow/eco/top_ir.py inputs --instances $(TOP_ECO_POWER) \
    --partition-report $(TOP_ECO_CHAIN_REPORT) --config $(TOP_SIGNOFF) --supply $(IR_SUPPLY)

# New straps. M8 straps of 1.4 um keep M8's 1.0 um wide-metal spacing in the
# 3.4 um gaps of the grid. M7 straps take the grid's own M7 width, and the
# keep-out clears a signal wire by M7's spacing and end-of-line rules.
TOP_ECO_STRAPS = M8_WIDTH=1.4 M8_SPACE=1.0 M7_WIDTH=0.544 M6_WIDTH=0.288 M7_KEEPOUT=0.1 \
    VIA78=via7_8_544_1600_21_7_78_78 VIA89=via8_9_1600_1600_14_14_114_114 VIA67=via6_7_544_288_4_7_78_78

TOP_ECO_LAYOUT_ENV = LIBS="$(LIBS_SS)" LIBS_FAST="$(LIBS_FF)" CHAIN_LEF=$(TOP_ECO_CHAIN_LEF) \
    CHAIN_LIB=$(word 1,$(TOP_ECO_CHAIN_LIBS)) CHAIN_LIB_FAST=$(word 2,$(TOP_ECO_CHAIN_LIBS))

TOP_ECO_STAGE_SCRIPTS := flow/eco/top_eco.tcl flow/eco/top_ir.tcl flow/eco/top_ir.py flow/eco/top_timing.tcl \
    flow/eco/top_views.py flow/top/corners.tcl flow/top/gds.py flow/eco/top.mk
TOP_ECO_MODES := func shift

.PHONY: ir-eco-top ir-eco-top-bad pictures-ir-eco-top

ir-eco-top: $(TOP_ECO)/final.gds $(TOP_ECO)/ir.txt $(TOP_ECO)/timing.txt
	cat $(TOP_ECO)/ir.txt $(TOP_ECO)/timing.txt

$(TOP_ECO)/final.odb $(TOP_ECO)/timing.txt $(TOP_ECO)/ir/frozen_ir.log $(TOP_ECO)/ir/eco_ir.log: \
    private THREADS := $(TOP_ECO_THREADS)

$(TOP_ECO)/eco.sum: FORCE
	@for file in $(TOP_ECO_FROZEN_FILES) $(TOP_ECO_SIGNOFF_FILES) $(TOP_ECO_CHAIN_FILES); do \
	    test -f $$file || { echo "eco: $$file is missing"; exit 1; }; done
	@$(call checksum,$@,$(TOP_ECO_FROZEN_FILES) $(TOP_ECO_SIGNOFF_FILES) $(TOP_SIGNOFF) signoff/bsc.common.toml \
	    $(TOP_ECO_CHAIN_FILES) $(TOP_SDC) $(TOP_ECO_STAGE_SCRIPTS) tools/tools.mk)

# The partition's ECO views must keep the outline and pins of the frozen ones
$(TOP_ECO)/views.txt: $(TOP_ECO)/eco.sum
	mkdir -p $(@D)
	$(PYTHON) flow/eco/top_views.py --frozen $(TOP_ECO_FROZEN_LEF) --eco $(TOP_ECO_CHAIN_LEF) | tee $@

# IR estimate of the frozen top
$(TOP_ECO)/ir/frozen_ir.log: $(TOP_ECO)/eco.sum
	mkdir -p $(@D)
	$(TOP_ECO_IR_INPUTS) --out $(TOP_ECO)/ir/frozen > $@
	$(TOP_ECO_IR_ENV) DB=$(TOP_ECO_FROZEN)/final.odb OUT=$(TOP_ECO)/ir/frozen \
	    $(LAYOUT_RUN) flow/eco/top_ir.tcl 2>&1 | tee -a $@
	@grep -q '^eco ir: analysis done' $@ || { echo "eco: the IR estimate of the frozen top did not finish"; exit 1; }

# Hot spots, straps, reroute and the final views
$(TOP_ECO)/final.odb: $(TOP_ECO)/eco.sum $(TOP_ECO)/views.txt $(TOP_ECO)/ir/frozen_ir.log
	time $(TOP_ECO_LAYOUT_ENV) $(TOP_ECO_STRAPS) SDC=$(TOP_SDC) DB=$(TOP_ECO_FROZEN)/final.odb OUT=$(TOP_ECO) \
	    SUPPLY=$(IR_SUPPLY) IR_BEFORE=$(TOP_ECO)/ir/frozen TOP_SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) \
	    $(LAYOUT_RUN) flow/eco/top_eco.tcl 2>&1 | tee $(TOP_ECO)/eco.log

$(TOP_ECO)/ir/eco_ir.log: $(TOP_ECO)/final.odb
	$(TOP_ECO_IR_INPUTS) --out $(TOP_ECO)/ir/eco > $@
	$(TOP_ECO_IR_ENV) DB=$(TOP_ECO)/final.odb OUT=$(TOP_ECO)/ir/eco $(LAYOUT_RUN) flow/eco/top_ir.tcl 2>&1 | tee -a $@
	@grep -q '^eco ir: analysis done' $@ || { echo "eco: the IR estimate of the ECO did not finish"; exit 1; }

TOP_ECO_COMPARE = $(PYTHON) flow/eco/top_ir.py compare --before $(TOP_ECO)/ir/frozen --after $(TOP_ECO)/ir/eco \
    --supply $(IR_SUPPLY) --frozen-report $(TOP_ECO_TOP_REPORT) --pitch 1.0 --zoom 2 \
    --map-bottom $(TOP_ECO_MAP_BOTTOM)

$(TOP_ECO)/ir.txt: $(TOP_ECO)/ir/eco_ir.log $(TOP_ECO)/ir/frozen_ir.log $(TOP_ECO_TOP_REPORT)
	$(TOP_ECO_COMPARE) --reduction $(TOP_ECO_IR_REDUCTION) --maps $(TOP_ECO)/ir/map --table $@ \
	    --json $(TOP_ECO)/ir.json

# Setup and hold in both modes at both corners, the frozen top on its own
# wires with the frozen partition views, and the ECO on its extraction with
# the partition's ECO views
TOP_ECO_FROZEN_VIEWS = $(abspath $(CHAIN)/abstract)

$(TOP_ECO)/timing.txt: $(TOP_ECO)/final.odb
	rm -f $@.new
	for mode in $(TOP_ECO_MODES); do \
	    for run in frozen:$(TOP_ECO_FROZEN_VIEWS):$(TOP_ECO_FROZEN) eco:$(abspath $(TOP_ECO_CHAIN_VIEWS)):$(TOP_ECO); do \
	        views=$$(echo $$run | cut -d: -f2); \
	        $(TOP_ECO_LAYOUT_ENV) CHAIN_LEF=$$views/bsc_chain.lef CHAIN_LIB=$$views/bsc_chain_slow.lib \
	            CHAIN_LIB_FAST=$$views/bsc_chain_fast.lib DB=$${run##*:}/final.odb SPEF=$${run##*:}/final.spef \
	            SDC=constraints/bsc_$$mode.sdc LABEL="$${run%%:*} $$mode" \
	            $(LAYOUT_RUN) flow/eco/top_timing.tcl > $(TOP_ECO)/timing_$${run%%:*}_$$mode.log 2>&1 \
	            || { tail -3 $(TOP_ECO)/timing_$${run%%:*}_$$mode.log; exit 1; }; \
	        grep -E "^$${run%%:*} $$mode (slow|fast): setup WNS [-0-9]" $(TOP_ECO)/timing_$${run%%:*}_$$mode.log \
	            >> $@.new || { echo "eco: no timing of $${run%%:*} in $$mode"; exit 1; }; \
	    done; \
	done
	mv $@.new $@

# The GDS with the kit's cells and the partition's ECO layout merged in
$(TOP_ECO)/final.gds: $(TOP_ECO)/final.odb flow/top/gds.py
	time $(PYTHON) flow/top/gds.py --def $(TOP_ECO)/final.def --lef $(LEFS) $(TOP_ECO_CHAIN_LEF) \
	    --gds $(TOP_GDS_CELLS) --tech $(KIT_DIR)/KLayout/asap7.lyt --partition bsc_chain=$(abspath $(TOP_ECO_CHAIN_GDS)) \
	    --blank fakeram_256x64 -o $@ 2>&1 | tee $(TOP_ECO)/gds.log

# Rewrites the run record's IR maps
pictures-ir-eco-top: $(TOP_ECO)/ir.txt
	for net in vdd vss; do for run in before after; do \
	    cp $(TOP_ECO)/ir/map_$${net}_$${run}.png doc/pictures/eco_top_$${net}_$${run}.png; done; done

# The view check must fail on a LEF whose outline and one pin moved, and the
# IR comparison on a goal that the ECO does not reach
TOP_ECO_BAD := $(TOP_ECO)/bad

ir-eco-top-bad: $(TOP_ECO)/ir.txt
	@rm -rf $(TOP_ECO_BAD); mkdir -p $(TOP_ECO_BAD)
	@sed -e 's/^\( *SIZE\) \([0-9.]*\) BY/\1 1\2 BY/' -e '0,/^\( *RECT \) /s//\1 1/' $(TOP_ECO_FROZEN_LEF) \
	    > $(TOP_ECO_BAD)/bsc_chain.lef
	@status=0; $(PYTHON) flow/eco/top_views.py --frozen $(TOP_ECO_FROZEN_LEF) --eco $(TOP_ECO_BAD)/bsc_chain.lef \
	    > $(TOP_ECO_BAD)/views.log 2>&1 || status=$$?; cat $(TOP_ECO_BAD)/views.log; \
	if [ $$status -ne 1 ]; then echo "ir-eco-top-bad: views: expected exit 1, got $$status"; exit 1; fi
	@grep -q "^FAIL outline: " $(TOP_ECO_BAD)/views.log || { echo "ir-eco-top-bad: missing: FAIL outline"; exit 1; }
	@grep -q "^FAIL pin .*: direction, use or shapes differ" $(TOP_ECO_BAD)/views.log \
	    || { echo "ir-eco-top-bad: missing: FAIL pin"; exit 1; }
	@status=0; $(TOP_ECO_COMPARE) --reduction 0.5 --maps $(TOP_ECO_BAD)/map --table $(TOP_ECO_BAD)/ir.txt \
	    --json $(TOP_ECO_BAD)/ir.json > $(TOP_ECO_BAD)/ir.log 2>&1 || status=$$?; grep "^FAIL" $(TOP_ECO_BAD)/ir.log; \
	if [ $$status -ne 1 ]; then echo "ir-eco-top-bad: IR: expected exit 1, got $$status"; exit 1; fi
	@for net in VDD VSS; do grep -q "^FAIL $$net: the estimate falls by" $(TOP_ECO_BAD)/ir.log \
	    || { echo "ir-eco-top-bad: missing: FAIL $$net"; exit 1; }; done
	@echo '{"checks": {}}' > $(TOP_ECO_BAD)/report.json; status=0; $(TOP_ECO_COMPARE) \
	    --frozen-report $(TOP_ECO_BAD)/report.json --reduction $(TOP_ECO_IR_REDUCTION) --maps $(TOP_ECO_BAD)/map \
	    --table $(TOP_ECO_BAD)/ir.txt --json $(TOP_ECO_BAD)/ir.json > $(TOP_ECO_BAD)/report.log 2>&1 || status=$$?; \
	    cat $(TOP_ECO_BAD)/report.log; \
	if [ $$status -eq 0 ]; then echo "ir-eco-top-bad: a sign-off report without IR passed"; exit 1; fi
	@grep -q "no IR result in the sign-off report" $(TOP_ECO_BAD)/report.log \
	    || { echo "ir-eco-top-bad: missing: no IR result"; exit 1; }
	@echo "ir-eco-top-bad: the checks failed as expected"
