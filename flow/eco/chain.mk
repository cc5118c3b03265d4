# IR hot-spot ECO of the frozen partition, its views and its before-and-after
# figures (runs/eco_chain.rst)

CHAIN_ECO := $(BUILD)/bsc_chain_eco
CHAIN_ECO_IR := $(CHAIN_ECO)/ir
CHAIN_ECO_THREADS := 4

# The frozen layout is read as it stands. Naming it by its full path keeps
# make from rebuilding the partition. The IR maps' rules stop on a missing
# database or SPEF.
CHAIN_ECO_FROZEN = $(abspath $(CHAIN))
CHAIN_ECO_FROZEN_FILES = $(CHAIN_ECO_FROZEN)/plan.tcl

# Instance powers of the frozen layout's sign-off run at virus power
CHAIN_ECO_POWERS ?= $(BUILD)/signoff/bsc_chain/power/instances.tsv

# Pins within half the worst drop of their rail count as hot. A strap may cut
# one leaf clock net (cost 1) but no net higher in the tree, and it keeps
# 0.2 um from clock wires where it can; it may run within 0.2 um of at most
# two nets higher in the tree, since the load of a strap beside a net made its
# branch's groups up to 1.4 ps later, and the spread check below holds the
# sum. Where no strap can go at a rail end, the
# rail is carried up to 1 um on M2 to a strap of its net in the SRAM's halo.
# A leaf buffer moves at most 0.27 um (five sites), and every group on its
# input net must stay within 0.1 ps of its latency on estimated wires. Routed
# and extracted, a move of 0.43 um shifted its group by 0.58 ps against an
# estimate of 0.01 ps, and moves of 1 to 2.6 um about three times what the
# estimate showed. The bound on extracted wires is 0.3 ps for a moved group,
# because hold has about 8 ps at the fast corner. The register spread may
# grow by 1 ps: the frozen block's flat spread is 24.9 ps, 5.1 ps under its
# bound (it was 0.2 ps under it when this margin was first set).
CHAIN_ECO_SETTINGS := HOT_SHARE=0.5 LATENCY_LIMIT=0.1 MAX_MOVE=0.27 NEAR_STRAP=1.0 CUT_MARGIN=0.05 \
    NEAR_MARGIN=0.2 CUT_COST_LIMIT=1 NEAR_COST_LIMIT=299 BRIDGE_REACH=1.0
CHAIN_ECO_LATENCY_LIMIT := 0.3
CHAIN_ECO_SPREAD_MARGIN := 1.0

CHAIN_ECO_SCRIPTS := flow/eco/chain_eco.tcl flow/eco/chain_clock.tcl flow/chain/corners.tcl flow/chain/checks.tcl
CHAIN_ECO_IR_ENV = LIBS="$(LIBS_POWER)" RC_SCRIPT=$(KIT_DIR)/setRC.tcl M8_RESISTANCE=$(IR_M8_RESISTANCE) \
    M9_RESISTANCE=$(IR_M9_RESISTANCE) SUPPLY=$(IR_SUPPLY) PIN_LAYER=M6 LEVEL=chain

# Share of the frozen worst drop that the ECO must take off on the worst rail
CHAIN_ECO_IR_GAIN := 0.20

.PHONY: ir-eco-chain abstract-chain-eco pictures-ir-eco-chain ir-eco-chain-bad

ir-eco-chain: $(CHAIN_ECO)/final.gds $(CHAIN_ECO)/summary.txt

$(CHAIN_ECO_FROZEN_FILES):
	@echo "eco: $@ is missing, finish the partition first"
	@exit 1

$(CHAIN_ECO_POWERS):
	@echo "eco: $@ is missing, run the frozen partition's sign-off first (make signoff-chain)"
	@exit 1

# Virus drop of a database at the sign-off's instance powers
$(CHAIN_ECO_IR)/powers.txt: $(CHAIN_ECO_POWERS) flow/eco/chain_powers.py
	mkdir -p $(@D)
	$(PYTHON) flow/eco/chain_powers.py --instances $< --sram-cell fakeram_256x64 --sram-power $(IR_SRAM_POWER) -o $@

$(CHAIN_ECO_IR)/frozen_ir.log: private THREADS := $(CHAIN_ECO_THREADS)
$(CHAIN_ECO_IR)/frozen_ir.log: $(CHAIN_ECO_FROZEN)/final.odb $(CHAIN_ECO_IR)/powers.txt flow/power/ir.tcl
	$(CHAIN_ECO_IR_ENV) DB=$< INSTANCE_POWERS=$(CHAIN_ECO_IR)/powers.txt OUT=$(CHAIN_ECO_IR)/frozen \
	    $(LAYOUT_RUN) flow/power/ir.tcl 2>&1 | tee $@
	@grep -q '^ir analysis done' $@ || { echo "eco: the frozen IR run did not finish"; exit 1; }

$(CHAIN_ECO_IR)/eco_ir.log: private THREADS := $(CHAIN_ECO_THREADS)
$(CHAIN_ECO_IR)/eco_ir.log: $(CHAIN_ECO)/final.odb $(CHAIN_ECO_IR)/powers.txt flow/power/ir.tcl
	$(CHAIN_ECO_IR_ENV) DB=$(abspath $<) INSTANCE_POWERS=$(CHAIN_ECO_IR)/powers.txt OUT=$(CHAIN_ECO_IR)/eco \
	    $(LAYOUT_RUN) flow/power/ir.tcl 2>&1 | tee $@
	@grep -q '^ir analysis done' $@ || { echo "eco: the ECO IR run did not finish"; exit 1; }

$(CHAIN_ECO_IR)/%.json: $(CHAIN_ECO_IR)/%_ir.log flow/power/ir_map.py
	$(PYTHON) flow/power/ir_map.py --log $< --prefix $(CHAIN_ECO_IR)/$* --supply $(IR_SUPPLY) \
	    --pitch 1.08 --zoom 3 --json $@

# The stage
$(CHAIN_ECO)/eco.sum: FORCE $(CHAIN_ECO_FROZEN)/final.odb $(CHAIN_ECO_FROZEN_FILES) $(CHAIN_ECO_IR)/frozen.json
	@$(call checksum,$@,$(CHAIN_ECO_FROZEN)/final.odb $(CHAIN_ECO_FROZEN)/plan.tcl $(CHAIN_ECO_IR)/frozen_vdd.csv \
	    $(CHAIN_ECO_IR)/frozen_vss.csv $(CHAIN_SDC) $(CHAIN_ECO_SCRIPTS) flow/eco/chain.mk tools/tools.mk)

$(CHAIN_ECO)/final.odb: private THREADS := $(CHAIN_ECO_THREADS)
$(CHAIN_ECO)/final.odb: $(CHAIN_ECO)/eco.sum
	time LIBS="$(LIBS_SS)" LIBS_FAST="$(LIBS_FF)" SDC=$(CHAIN_SDC) PLAN=$(CHAIN_ECO_FROZEN)/plan.tcl \
	    FROZEN=$(CHAIN_ECO_FROZEN) ECO_OUT=$(CHAIN_ECO) IR_BEFORE=$(CHAIN_ECO_IR)/frozen SUPPLY=$(IR_SUPPLY) \
	    $(CHAIN_ECO_SETTINGS) $(LAYOUT_RUN) flow/eco/chain_eco.tcl 2>&1 | tee $(CHAIN_ECO)/eco.log
	@grep -q '^eco: done' $(CHAIN_ECO)/eco.log || { echo "eco: the stage did not finish"; exit 1; }
	$(PYTHON) flow/cell_report.py $(CHAIN_ECO)/final.def --stage final | tee $(CHAIN_ECO)/final_cells.txt

$(CHAIN_ECO)/final.gds: $(CHAIN_ECO)/final.odb flow/chain/gds.py
	time $(PYTHON) flow/chain/gds.py --def $(CHAIN_ECO)/final.def --lef $(LEFS) --gds $(CHAIN_GDS_CELLS) \
	    --tech $(KIT_DIR)/KLayout/asap7.lyt --blank fakeram_256x64 -o $@ 2>&1 | tee $(CHAIN_ECO)/gds.log

# Setup and hold of both sign-off modes at both corners on extracted wires,
# and the latency of every clock leaf group
CHAIN_ECO_TIMING = $(foreach db,frozen eco,$(foreach mode,func shift,$(CHAIN_ECO)/timing/$(db)_$(mode).log))

# $(call chain_eco_timing,DATABASE FOLDER,MODE,NAME)
chain_eco_timing = mkdir -p $(CHAIN_ECO)/timing; \
    LIBS="$(LIBS_SS)" LIBS_FAST="$(LIBS_FF)" SDC=constraints/bsc_chain_$2.sdc DB_DIR=$1 \
    LATENCIES=$(CHAIN_ECO)/timing/$3_latency.txt LABEL="$3" $(LAYOUT_RUN) flow/eco/chain_timing.tcl 2>&1 \
    | tee $(CHAIN_ECO)/timing/$3.log; \
    grep -q '^timing done' $(CHAIN_ECO)/timing/$3.log || { echo "eco: the timing run $3 did not finish"; exit 1; }

$(CHAIN_ECO_TIMING): private THREADS := $(CHAIN_ECO_THREADS)
$(CHAIN_ECO)/timing/frozen_%.log: $(CHAIN_ECO_FROZEN)/final.odb $(CHAIN_ECO_FROZEN)/final.spef \
    flow/eco/chain_timing.tcl flow/eco/chain_clock.tcl flow/chain/corners.tcl $(CHAIN_SDC) constraints/bsc_chain_%.sdc
	$(call chain_eco_timing,$(CHAIN_ECO_FROZEN),$*,frozen_$*)

$(CHAIN_ECO)/timing/eco_%.log: $(CHAIN_ECO)/final.odb flow/eco/chain_timing.tcl flow/eco/chain_clock.tcl \
    flow/chain/corners.tcl $(CHAIN_SDC) constraints/bsc_chain_%.sdc
	$(call chain_eco_timing,$(abspath $(CHAIN_ECO)),$*,eco_$*)

# Before and after, with the IR goal and the timing checked
CHAIN_ECO_SUMMARY = $(PYTHON) flow/eco/chain_summary.py --supply $(IR_SUPPLY) --gain $(CHAIN_ECO_IR_GAIN) \
    --latency-limit $(CHAIN_ECO_LATENCY_LIMIT) --spread-margin $(CHAIN_ECO_SPREAD_MARGIN)

$(CHAIN_ECO)/summary.txt: $(CHAIN_ECO_IR)/frozen.json $(CHAIN_ECO_IR)/eco.json $(CHAIN_ECO_TIMING) \
    flow/eco/chain_summary.py
	$(CHAIN_ECO_SUMMARY) --build $(CHAIN_ECO) | tee $@.new
	mv $@.new $@

# Virus maps of both rails for the run record, frozen on the left and the
# ECO on the right, each rail on the frozen worst drop's scale
pictures-ir-eco-chain: $(CHAIN_ECO)/summary.txt flow/eco/chain_maps.py
	$(PYTHON) flow/eco/chain_maps.py --frozen $(CHAIN_ECO_IR)/frozen --eco $(CHAIN_ECO_IR)/eco --supply $(IR_SUPPLY) \
	    --pitch 1.08 --zoom 3 --out doc/pictures/eco_chain

# The summary must fail on an ECO that takes too little off the drop and on
# a missing timing run
CHAIN_ECO_BAD := $(CHAIN_ECO)/bad

ir-eco-chain-bad: $(CHAIN_ECO)/summary.txt
	@rm -rf $(CHAIN_ECO_BAD); mkdir -p $(CHAIN_ECO_BAD)/same/ir $(CHAIN_ECO_BAD)/same/timing \
	    $(CHAIN_ECO_BAD)/missing/ir $(CHAIN_ECO_BAD)/missing/timing
	@cp $(CHAIN_ECO_IR)/frozen.json $(CHAIN_ECO_BAD)/same/ir/frozen.json
	@cp $(CHAIN_ECO_IR)/frozen.json $(CHAIN_ECO_BAD)/same/ir/eco.json
	@cp $(CHAIN_ECO)/timing/*.log $(CHAIN_ECO)/timing/*_latency.txt $(CHAIN_ECO_BAD)/same/timing/
	@cp $(CHAIN_ECO)/moved_cells.txt $(CHAIN_ECO_BAD)/same/
	@if $(CHAIN_ECO_SUMMARY) --build $(CHAIN_ECO_BAD)/same > $(CHAIN_ECO_BAD)/same.log 2>&1; then \
	    echo "ir-eco-chain-bad: an ECO without gain passed"; exit 1; fi
	@grep -F "FAIL ir: the worst rail" $(CHAIN_ECO_BAD)/same.log
	@cp $(CHAIN_ECO_IR)/*.json $(CHAIN_ECO_BAD)/missing/ir/
	@cp $(CHAIN_ECO)/timing/frozen_* $(CHAIN_ECO_BAD)/missing/timing/
	@cp $(CHAIN_ECO)/moved_cells.txt $(CHAIN_ECO_BAD)/missing/
	@if $(CHAIN_ECO_SUMMARY) --build $(CHAIN_ECO_BAD)/missing > $(CHAIN_ECO_BAD)/missing.log 2>&1; then \
	    echo "ir-eco-chain-bad: a missing timing run passed"; exit 1; fi
	@grep -F "so the timing run is missing" $(CHAIN_ECO_BAD)/missing.log
	@echo "ir-eco-chain-bad: the summary failed on each bad input as expected"

# Views for the top from the ECO database, one corner in each session
CHAIN_ECO_VIEWS := $(CHAIN_ECO)/abstract/$(CHAIN_TOP).lef $(foreach corner,slow fast typical,\
    $(CHAIN_ECO)/abstract/$(CHAIN_TOP)_$(corner).lib)

abstract-chain-eco: $(CHAIN_ECO_VIEWS)

$(CHAIN_ECO)/abstract.sum: FORCE $(CHAIN_ECO)/final.odb
	@$(call checksum,$@,$(CHAIN_ECO)/final.odb $(CHAIN_ECO)/final.spef $(ABSTRACT_SCRIPTS) tools/tools.mk)

$(CHAIN_ECO_VIEWS): private THREADS := $(CHAIN_ECO_THREADS)
$(CHAIN_ECO)/abstract/$(CHAIN_TOP).lef: $(CHAIN_ECO)/abstract.sum $(CHAIN_ECO)/final.odb
	mkdir -p $(@D)
	time LIBS="$(LIBS_SS)" LIBS_FAST="$(LIBS_FF)" TOP=$(CHAIN_TOP) SDC=$(CHAIN_SDC) OUT=$(CHAIN_ECO) \
	    VIEW=lef VIEW_FILE=$@ $(LAYOUT_RUN) flow/chain/abstract.tcl 2>&1 | tee $(CHAIN_ECO)/abstract/lef.log

$(CHAIN_ECO)/abstract/$(CHAIN_TOP)_%.lib: $(CHAIN_ECO)/abstract.sum $(CHAIN_ECO)/final.odb
	mkdir -p $(@D)
	time LIBS="$(VIEW_LIBS_$*)" TOP=$(CHAIN_TOP) SDC=constraints/bsc_chain_views.sdc OUT=$(CHAIN_ECO) \
	    VIEW=$* VIEW_FILE=$@ $(LAYOUT_RUN) flow/chain/abstract.tcl 2>&1 | tee $(CHAIN_ECO)/abstract/$*.log
