# Sign-off, IR maps, combined drop and flat timing of the ECO databases

IR_ECO := $(BUILD)/ir_eco
REPORTS_ECO := $(BUILD)/reports_eco

.PHONY: signoff-chain-eco signoff-top-eco ir-maps-eco combined-ir-eco flat-timing-eco

# The frozen level's sign-off comes first, since the partition's ECO takes
# its instance powers and the ECO's frozen check and goals compare with its
# database
signoff-chain-eco: signoff-chain $(CHAIN_ECO)/final.gds $(SRAM_POWER_VIEW)
	mkdir -p $(BUILD)/signoff
	time signoff run signoff/bsc_chain_eco.toml --out $(BUILD)/signoff/bsc_chain_eco -j $(SIGNOFF_JOBS) \
	    $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff/bsc_chain_eco.log

signoff-top-eco: signoff-top signoff-chain-eco $(TOP_ECO)/final.gds $(CHAIN_ECO_VIEWS) check-top-sources \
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
