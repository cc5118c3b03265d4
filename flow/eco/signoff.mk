# Sign-off, IR maps, combined drop and flat timing of the ECO databases

IR_ECO := $(BUILD)/ir_eco
REPORTS_ECO := $(BUILD)/reports_eco

.PHONY: picture-chain-eco signoff-chain-eco signoff-top-eco ir-maps-eco combined-ir-eco flat-timing-eco ir-eco-goals \
    ir-eco-goals-bad

# The frozen level's sign-off comes first, since the partition's ECO takes
# its instance powers and the ECO's frozen check and goals compare with its
# database
signoff-chain-eco: signoff-chain ir-eco-chain $(SRAM_POWER_VIEW)
	mkdir -p $(BUILD)/signoff
	time signoff run signoff/bsc_chain_eco.toml --out $(BUILD)/signoff/bsc_chain_eco -j $(SIGNOFF_JOBS) \
	    $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff/bsc_chain_eco.log

signoff-top-eco: signoff-top signoff-chain-eco abstract-chain-eco ir-eco-top check-top-sources \
    $(SRAM_POWER_VIEW)
	mkdir -p $(BUILD)/signoff
	time signoff run signoff/bsc_eco.toml --out $(BUILD)/signoff/bsc_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 \
	    | tee $(BUILD)/signoff/bsc_eco.log

# The ECO keeps the netlists, so the routed power runs of the frozen netlists
# give the instance powers of both maps
ir-maps-eco:
	$(MAKE) --no-print-directory ir-maps IR=$(IR_ECO) IR_CHAIN_DB=$(abspath $(CHAIN_ECO)/final.odb) \
	    IR_TOP_DB=$(abspath $(TOP_ECO)/final.odb) IR_TOP_DEF=$(abspath $(TOP_ECO)/final.def)

combined-ir-eco:
	$(MAKE) --no-print-directory combined-ir IR=$(IR_ECO) \
	    IR_SIGNOFF_CHAIN=$(BUILD)/signoff/bsc_chain_eco/report.json IR_SIGNOFF_TOP=$(BUILD)/signoff/bsc_eco/report.json

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing REPORTS=$(REPORTS_ECO) REPORT_TOP=$(TOP_ECO) REPORT_CHAIN=$(CHAIN_ECO) \
	    REPORT_CHAIN_SIGNOFF=$(BUILD)/signoff/bsc_chain_eco/report.json

# The partition's ECO views and GDS come before the top's ECO, which only
# checks that they exist
$(TOP_ECO)/eco.sum: | $(CHAIN_ECO_VIEWS) $(CHAIN_ECO)/final.gds

# Sign-off's goal is on the worse rail only, so each rail of each level is
# held to 20% less drop than the frozen database here
IR_ECO_GOALS = $(PYTHON) flow/eco/ir_goals.py --gain 0.2

ir-eco-goals:
	@mkdir -p $(IR_ECO)
	$(IR_ECO_GOALS) --level bsc_chain=$(BUILD)/signoff/bsc_chain/report.json,$(BUILD)/signoff/bsc_chain_eco/report.json \
	    --level bsc=$(BUILD)/signoff/bsc/report.json,$(BUILD)/signoff/bsc_eco/report.json --table $(IR_ECO)/goals.txt

# The check must fail on a VSS drop only 10% lower and on an unreadable item
IR_ECO_GOALS_CASES := tests/cases/bad_ir_goals

ir-eco-goals-bad:
	@mkdir -p $(IR_ECO)
	@status=0; $(IR_ECO_GOALS) --level bsc_chain=$(IR_ECO_GOALS_CASES)/frozen.json,$(IR_ECO_GOALS_CASES)/eco.json \
	    --table $(IR_ECO)/goals_bad.txt > $(IR_ECO)/goals_bad.log 2>&1 || status=$$?; cat $(IR_ECO)/goals_bad.log; \
	if [ $$status -ne 1 ]; then echo "ir-eco-goals-bad: expected exit 1, got $$status"; exit 1; fi; \
	grep -q "^FAIL bsc_chain VSS: 0.2845% after the ECO" $(IR_ECO)/goals_bad.log \
	    || { echo "ir-eco-goals-bad: missing: FAIL bsc_chain VSS"; exit 1; }; \
	if grep -q "^FAIL bsc_chain VDD" $(IR_ECO)/goals_bad.log; then echo "ir-eco-goals-bad: VDD failed"; exit 1; fi
	@status=0; $(IR_ECO_GOALS) --level bsc_chain=$(IR_ECO_GOALS_CASES)/frozen.json,$(IR_ECO_GOALS_CASES)/unreadable.json \
	    --table $(IR_ECO)/goals_bad.txt > $(IR_ECO)/goals_bad.log 2>&1 || status=$$?; cat $(IR_ECO)/goals_bad.log; \
	if [ $$status -eq 0 ]; then echo "ir-eco-goals-bad: an unreadable item passed"; exit 1; fi; \
	grep -q "unreadable drop/VSS item" $(IR_ECO)/goals_bad.log \
	    || { echo "ir-eco-goals-bad: missing: unreadable drop/VSS item"; exit 1; }
	@echo "ir-eco-goals-bad: the check failed on each bad input as expected"

# Rewrites the README's picture of the partition after its ECO
picture-chain-eco: $(CHAIN_ECO)/final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=260.0 PICTURE_DEF=$(CHAIN_ECO)/final.def PICTURE_DIR=$(CHAIN_ECO)/pictures \
	    PICTURE_NAME=final openroad -no_splash -exit flow/chain/picture.tcl
	cp $(CHAIN_ECO)/pictures/final.png doc/pictures/bsc_chain_eco.png
