# Gate-level simulation of both levels, scan shift and four-state reset

VERIFY := $(BUILD)/verify
SIM_THREADS := 4
SIM_TIMEOUT := 1800
SRAM_MODEL := $(KIT_DIR)/verilog/fakeram_256x64.v
SIM_COMMON = --kit $(KIT_DIR) --sram-model $(SRAM_MODEL) --timeout $(SIM_TIMEOUT)

.PHONY: scan-sim scan-sim-chain scan-sim-top scan-sim-bad reset-sim reset-sim-chain reset-sim-top reset-sim-bad

# Scan shift
# The chains are stitched again after the clock tree, so the shift runs on the
# final netlists, which carry the chains of the GDS.
SCAN_CHAIN_NETLIST ?= $(CHAIN)/final.v
SCAN_TOP_NETLIST ?= $(TOP)/final.v
SCAN_SIM = SIM_RUN="$(SIM_RUN)" $(PYTHON) flow/scan_sim.py $(SIM_COMMON) --harness tests/scan/scan_tb.sv
SCAN_SIM_CHAIN = $(SCAN_SIM) --top $(CHAIN_TOP) --netlist $(SCAN_CHAIN_NETLIST)
SCAN_SIM_TOP = $(SCAN_SIM) --top $(TOP_NAME) --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_CHAIN_NETLIST) \
    --define SCAN_LEVEL_TOP

scan-sim: scan-sim-chain scan-sim-top

scan-sim-chain: finish-chain
	mkdir -p $(VERIFY)
	time $(SCAN_SIM_CHAIN) --out $(VERIFY)/scan_chain 2>&1 | tee $(VERIFY)/scan_chain.log

scan-sim-top: finish-chain finish-top
	mkdir -p $(VERIFY)
	time $(SCAN_SIM_TOP) --out $(VERIFY)/scan_top 2>&1 | tee $(VERIFY)/scan_top.log

# The same run must fail on a chain with an open link and on a flop whose
# scan enable is tied low
scan-sim-bad: finish-chain finish-top
	mkdir -p $(VERIFY)
	$(SCAN_SIM_CHAIN) --out $(VERIFY)/scan_chain_bad --open-scan-in 1 --expect-fail \
	    --expect "FAIL chain 1: bsc_chain: chain ends at a constant or open pin" \
	    --expect "FAIL scan shift chain 1: scan_out is x" 2>&1 | tee $(VERIFY)/scan_chain_bad.log
	$(SCAN_SIM_TOP) --out $(VERIFY)/scan_top_bad --tie-scan-enable 33 --expect-fail \
	    --expect "FAIL scan shift chain 33" 2>&1 | tee $(VERIFY)/scan_top_bad.log

# Four-state reset
# Both resets are held for the specification's minimum lengths with the
# clocks running, from a state that is unknown everywhere.
RESET_SIM = SIM_RUN="$(SIM_RUN)" $(PYTHON) flow/reset_sim.py $(SIM_COMMON) --harness tests/reset/reset_tb.sv
RESET_SIM_CHAIN = $(RESET_SIM) --top $(CHAIN_TOP) --netlist $(CHAIN_NETLIST)
RESET_SIM_TOP = $(RESET_SIM) --top $(TOP_NAME) --netlist $(TOP_NETLIST) --netlist $(CHAIN_NETLIST) \
    --define RESET_LEVEL_TOP

reset-sim: reset-sim-chain reset-sim-top

reset-sim-chain: $(CHAIN_NETLIST)
	mkdir -p $(VERIFY)
	time $(RESET_SIM_CHAIN) --out $(VERIFY)/reset_chain 2>&1 | tee $(VERIFY)/reset_chain.log

reset-sim-top: $(CHAIN_NETLIST) $(TOP_NETLIST)
	mkdir -p $(VERIFY)
	time $(RESET_SIM_TOP) --out $(VERIFY)/reset_top 2>&1 | tee $(VERIFY)/reset_top.log

# The same run must fail when the register behind an output keeps its start value
reset-sim-bad: $(CHAIN_NETLIST) $(TOP_NETLIST)
	mkdir -p $(VERIFY)
	$(RESET_SIM_CHAIN) --out $(VERIFY)/reset_chain_bad --hold-register 'u_port.sol_rdata[0]$$' --expect-fail \
	    --expect "FAIL reset" --expect "sol_rdata is 000000000000000X" 2>&1 | tee $(VERIFY)/reset_chain_bad.log
	$(RESET_SIM_TOP) --out $(VERIFY)/reset_top_bad --hold-register u_out_fifo.fft_ready_q --expect-fail \
	    --expect "fft_ready is x" --expect "fft_ready still not 1" 2>&1 | tee $(VERIFY)/reset_top_bad.log

# Spare cells
# The report must fail on a layout with a missing, a moved and a resized
# spare, a floating spare input, spare outputs with loads, a corner too far
# from a complete group and two bad revision bits
BAD_SPARES := tests/cases/bad_spares

.PHONY: spare-report-bad

spare-report-bad:
	@mkdir -p $(VERIFY); status=0; $(PYTHON) flow/spare_report.py --def $(BAD_SPARES)/final.def \
	    --spares $(BAD_SPARES)/spares.csv --groups $(BAD_SPARES)/spare_groups.csv --lef $(LEFS) \
	    --max-distance 20 --revision 0x01 > $(VERIFY)/spare_report_bad.log || status=$$?; \
	cat $(VERIFY)/spare_report_bad.log; \
	if [ $$status -ne 1 ]; then echo "spare-report-bad: expected exit 1, got $$status"; exit 1; fi; \
	while IFS= read -r line; do \
	    grep -qF -- "$$line" $(VERIFY)/spare_report_bad.log || { echo "spare-report-bad: missing: $$line"; exit 1; }; \
	done < $(BAD_SPARES)/expected.txt; \
	echo "spare-report-bad: the report failed as expected"

CI_TARGETS += spare-report-bad

# The same report with a metal revision's used spares and pin changes
BAD_SPARES_USED := tests/cases/bad_spares_used

.PHONY: spare-report-used-bad

spare-report-used-bad:
	@mkdir -p $(VERIFY); status=0; $(PYTHON) flow/spare_report.py --def $(BAD_SPARES_USED)/final.def \
	    --spares $(BAD_SPARES_USED)/spares.csv --groups $(BAD_SPARES_USED)/spare_groups.csv --lef $(LEFS) \
	    --max-distance 20 --used $(BAD_SPARES_USED)/spares_used.csv --changes $(BAD_SPARES_USED)/changes.csv \
	    > $(VERIFY)/spare_report_used_bad.log || status=$$?; \
	cat $(VERIFY)/spare_report_used_bad.log; \
	if [ $$status -ne 1 ]; then echo "spare-report-used-bad: expected exit 1, got $$status"; exit 1; fi; \
	while IFS= read -r line; do \
	    grep -qF -- "$$line" $(VERIFY)/spare_report_used_bad.log \
	        || { echo "spare-report-used-bad: missing: $$line"; exit 1; }; \
	done < $(BAD_SPARES_USED)/expected.txt; \
	echo "spare-report-used-bad: the report failed as expected"

CI_TARGETS += spare-report-used-bad

# Base layers
# A metal-only revision must leave every layer below M1 as it was, so two GDS
# files are compared on those layers (make base-compare A=a.gds B=b.gds, and
# BASE_TOP=cell where a file has more than one top cell)
BASE_LAYER_MAP := $(KIT_DIR)/KLayout/asap7.lyp
BASE_COMPARE = $(PYTHON) flow/base_compare.py --threads $(THREADS) $(if $(BASE_TOP),--top $(BASE_TOP))
BASE_BAD_CASES := tests/cases/bad_base
BASE_BAD := $(BUILD)/base_bad

.PHONY: base-compare base-compare-bad

base-compare:
	@if [ -z "$(A)" ] || [ -z "$(B)" ]; then \
	    echo "base-compare: give both files, as in make base-compare A=a.gds B=b.gds"; exit 1; fi
	$(BASE_COMPARE) --layer-map $(BASE_LAYER_MAP) $(A) $(B)

# The comparison must fail on the partition's GDS with one cell moved, and on
# a layer map that lacks a base layer. The final GDS is only read here, never
# rebuilt, so CHAIN can point at another build.
base-compare-bad:
	@test -f $(CHAIN)/final.gds || { echo "base-compare-bad: $(CHAIN)/final.gds is missing"; exit 1; }
	@mkdir -p $(BASE_BAD)
	$(PYTHON) $(BASE_BAD_CASES)/move_cell.py $(CHAIN)/final.gds -o $(BASE_BAD)/moved_cell.gds
	$(PYTHON) $(BASE_BAD_CASES)/drop_layer.py $(BASE_LAYER_MAP) --layer "Gate drawing" -o $(BASE_BAD)/layer_map.lyp
	@status=0; $(BASE_COMPARE) --layer-map $(BASE_LAYER_MAP) $(CHAIN)/final.gds $(BASE_BAD)/moved_cell.gds \
	    > $(BASE_BAD)/moved_cell.log || status=$$?; \
	cat $(BASE_BAD)/moved_cell.log; \
	if [ $$status -ne 1 ]; then echo "base-compare-bad: moved cell: expected exit 1, got $$status"; exit 1; fi
	@status=0; $(BASE_COMPARE) --layer-map $(BASE_BAD)/layer_map.lyp $(CHAIN)/final.gds $(CHAIN)/final.gds \
	    > $(BASE_BAD)/layer_map.log || status=$$?; \
	cat $(BASE_BAD)/layer_map.log; \
	if [ $$status -ne 1 ]; then echo "base-compare-bad: layer map: expected exit 1, got $$status"; exit 1; fi
	@while IFS= read -r line; do \
	    log=$(BASE_BAD)/$${line%%: *}.log; \
	    grep -qF -- "$${line#*: }" $$log || { echo "base-compare-bad: missing in $$log: $${line#*: }"; exit 1; }; \
	done < $(BASE_BAD_CASES)/expected.txt; \
	echo "base-compare-bad: the comparison failed as expected"
