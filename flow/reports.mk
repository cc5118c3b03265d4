# The project's own reports on the routed levels: flat timing across the
# hierarchy, the Vt mix over the whole block and the layout figures. They read
# the databases as they stand and never rebuild them.

REPORTS := $(BUILD)/reports
REPORT_TOP ?= $(TOP)
REPORT_CHAIN ?= $(CHAIN)
REPORT_CHAIN_SIGNOFF ?= $(BUILD)/signoff/bsc_chain/report.json
REPORT_THREADS := 2
CHAIN_COPIES := 8
MAX_CLOCK_SPREAD := 30

.PHONY: flat-timing flat-timing-bad vt-mix vt-mix-bad layout-report layout-report-bad

# Flat timing
FLAT_TIMING = $(PYTHON) flow/reports/flat_timing.py --run "$(LAYOUT_RUN)" --lefs $(LEFS) \
    --libs-slow $(LIBS_SS) --libs-fast $(LIBS_FF) \
    --mode func=constraints/bsc_func.sdc shift=constraints/bsc_shift.sdc --copies $(CHAIN_COPIES) \
    --max-spread $(MAX_CLOCK_SPREAD) --chain-def $(REPORT_CHAIN)/final.def \
    --chain-report $(REPORT_CHAIN_SIGNOFF)

flat-timing: private THREADS := $(REPORT_THREADS)
flat-timing:
	mkdir -p $(REPORTS)
	$(FLAT_TIMING) --top-netlist $(REPORT_TOP)/final.v --chain-netlist $(REPORT_CHAIN)/final.v \
	    --top-spef $(REPORT_TOP)/final.spef --chain-spef $(REPORT_CHAIN)/final.spef \
	    --out $(REPORTS)/flat --table $(REPORTS)/flat_timing.txt

# The same run must fail on a top netlist that lost a partition, on a
# setup uncertainty that no path meets together with a pin that does not exist
# and a 50 ps wire to one register's clock pin, and on a partition SPEF that
# lost one net in twenty
FLAT_BAD := $(REPORTS)/bad

flat-timing-bad: private THREADS := $(REPORT_THREADS)
flat-timing-bad:
	mkdir -p $(FLAT_BAD)
	sed '/^ *bsc_chain u_chain5 (/,/);$$/d' $(REPORT_TOP)/final.v > $(FLAT_BAD)/bsc_no_chain5.v
	printf '%s\n' 'set_clock_uncertainty -setup 950 [get_clocks clk]' \
	    'set_false_path -to [get_pins u_nowhere/D]' \
	    'set sink [lindex [get_pins -filter "name == CLK" [all_registers -clock clk -edge_triggered -clock_pins]] 0]' \
	    'set_assigned_delay -net -max -from [get_pins -of_objects [get_nets -of_objects $$sink] -filter "direction == output"] -to $$sink 50' \
	    > $(FLAT_BAD)/violating.sdc
	awk '/^\*D_NET/ { count++; skip = (count % 20 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
	    $(REPORT_CHAIN)/final.spef > $(FLAT_BAD)/chain_cut.spef
	status=0; $(FLAT_TIMING) --top-netlist $(FLAT_BAD)/bsc_no_chain5.v --chain-netlist $(REPORT_CHAIN)/final.v \
	    --top-spef $(REPORT_TOP)/final.spef --chain-spef $(FLAT_BAD)/chain_cut.spef \
	    --extra-sdc $(FLAT_BAD)/violating.sdc --corners slow \
	    --out $(FLAT_BAD)/flat --table $(FLAT_BAD)/flat_timing.txt > $(FLAT_BAD)/flat_timing.log || status=$$?; \
	cat $(FLAT_BAD)/flat_timing.log; \
	if [ $$status -ne 1 ]; then echo "flat-timing-bad: expected exit 1, got $$status"; exit 1; fi; \
	for expected in "7 partitions linked, not 8" "constraints: [WARNING" "setup WNS -" "flat spread of clk" \
	    "nets unannotated with loads"; do \
	    grep "^FAIL" $(FLAT_BAD)/flat_timing.log | grep -qF -- "$$expected" \
	        || { echo "flat-timing-bad: missing: $$expected"; exit 1; }; \
	done; \
	echo "flat-timing-bad: the run failed as expected"

# Vt mix of each level and of the whole block
VT_MIX = $(PYTHON) flow/reports/vt_mix.py --copies $(CHAIN_COPIES)

vt-mix:
	mkdir -p $(REPORTS)
	$(VT_MIX) --top $(REPORT_TOP)/final.v --chain $(REPORT_CHAIN)/final.v --table $(REPORTS)/vt_mix.txt

# The same report must fail on a partition whose LVT cells all became SLVT
vt-mix-bad:
	mkdir -p $(FLAT_BAD)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(REPORT_CHAIN)/final.v > $(FLAT_BAD)/bsc_chain_slvt.v
	status=0; $(VT_MIX) --top $(REPORT_TOP)/final.v --chain $(FLAT_BAD)/bsc_chain_slvt.v \
	    --table $(FLAT_BAD)/vt_mix.txt > $(FLAT_BAD)/vt_mix.log || status=$$?; \
	cat $(FLAT_BAD)/vt_mix.log; \
	if [ $$status -ne 1 ]; then echo "vt-mix-bad: expected exit 1, got $$status"; exit 1; fi; \
	grep -q "^FAIL SLVT bsc_chain" $(FLAT_BAD)/vt_mix.log || { echo "vt-mix-bad: missing: FAIL SLVT bsc_chain"; exit 1; }; \
	echo "vt-mix-bad: the report failed as expected"

# Utilization at each stage, clock latency and clock-pin slew at both levels
LAYOUT_REPORT = $(PYTHON) flow/reports/layout_report.py --run "$(LAYOUT_RUN)" \
    --libs-slow $(LIBS_SS) --libs-fast $(LIBS_FF) \
    --top-libs-slow $(CHAIN_ABSTRACT)/bsc_chain_slow.lib --top-libs-fast $(CHAIN_ABSTRACT)/bsc_chain_fast.lib
LAYOUT_REPORT_SDC := constraints/bsc.sdc constraints/bsc_chain.sdc constraints/bsc_func.sdc \
    constraints/bsc_shift.sdc constraints/bsc_chain_func.sdc constraints/bsc_chain_shift.sdc \
    constraints/bsc_chain_views.sdc

layout-report: private THREADS := $(REPORT_THREADS)
layout-report:
	mkdir -p $(REPORTS)
	grep -n "set_max_transition" $(LAYOUT_REPORT_SDC) || echo "layout-report: no set_max_transition in the constraints"
	$(LAYOUT_REPORT) --level bsc_chain $(REPORT_CHAIN) constraints/bsc_chain_func.sdc \
	    --level bsc $(REPORT_TOP) constraints/bsc_func.sdc --sdc-files $(LAYOUT_REPORT_SDC) \
	    --flat-summary $(REPORTS)/flat/func_slow.txt --max-spread $(MAX_CLOCK_SPREAD) \
	    --out $(REPORTS)/layout --table $(REPORTS)/layout_report.txt

# The same report must fail on a partition SPEF cut off after its header,
# on constraints that set a clock-path slew limit and on a flat summary whose
# latest partition register arrives 50 ps later
layout-report-bad: private THREADS := $(REPORT_THREADS)
layout-report-bad:
	mkdir -p $(FLAT_BAD)/chain
	ln -sfn $(abspath $(REPORT_CHAIN))/floorplan.odb $(FLAT_BAD)/chain/floorplan.odb
	ln -sfn $(abspath $(REPORT_CHAIN))/place.odb $(FLAT_BAD)/chain/place.odb
	ln -sfn $(abspath $(REPORT_CHAIN))/final.odb $(FLAT_BAD)/chain/final.odb
	sed '/^\*NAME_MAP/,$$d' $(REPORT_CHAIN)/final.spef > $(FLAT_BAD)/chain/final.spef
	printf '%s\n' 'set_max_transition -clock_path 40 [all_clocks]' > $(FLAT_BAD)/clock_slew.sdc
	awk -F '\t' -v OFS='\t' '$$1 == "latency" && $$2 == "clk" && $$3 == "partitions" { $$6 = sprintf("%.2f", $$6 + 50) } 1' \
	    $(REPORTS)/flat/func_slow.txt > $(FLAT_BAD)/func_slow_late.txt
	status=0; $(LAYOUT_REPORT) --level bsc_chain $(FLAT_BAD)/chain constraints/bsc_chain_func.sdc \
	    --level bsc $(REPORT_TOP) constraints/bsc_func.sdc --sdc-files $(LAYOUT_REPORT_SDC) $(FLAT_BAD)/clock_slew.sdc \
	    --flat-summary $(FLAT_BAD)/func_slow_late.txt --max-spread $(MAX_CLOCK_SPREAD) \
	    --out $(FLAT_BAD)/layout --table $(FLAT_BAD)/layout_report.txt > $(FLAT_BAD)/layout_report.log || status=$$?; \
	cat $(FLAT_BAD)/layout_report.log; \
	if [ $$status -ne 1 ]; then echo "layout-report-bad: expected exit 1, got $$status"; exit 1; fi; \
	for expected in "clock_bsc_chain_slow: the session ended with 1" "clock-path slew limit" "flat spread of clk"; do \
	    grep "^FAIL" $(FLAT_BAD)/layout_report.log | grep -qF -- "$$expected" \
	        || { echo "layout-report-bad: missing: $$expected"; exit 1; }; \
	done; \
	echo "layout-report-bad: the report failed as expected"

# Spare groups and the revision byte on the final and ECO databases of both
# levels, against the spare lists of the placement stage. The revision value
# that the wiring must give is the RTL's.
SPARE_REPORT = $(PYTHON) flow/spare_report.py --lef $(LEFS)
SPARE_DISTANCE_CHAIN := 20
SPARE_DISTANCE_TOP := 25
SPARE_REVISION = 0x$(shell sed -n "s/.*logic \[7:0\] REVISION = 8'h\([0-9A-Fa-f]*\);.*/\1/p" rtl/bsc_revision_pkg.sv)

.PHONY: spare-report picture-spares

spare-report:
	mkdir -p $(REPORTS)
	@status=0; for level in $(CHAIN) $(CHAIN_ECO); do \
	    echo "== $$level/final.def"; \
	    $(SPARE_REPORT) --def $$level/final.def --spares $(CHAIN)/spares.csv --groups $(CHAIN)/spare_groups.csv \
	        --max-distance $(SPARE_DISTANCE_CHAIN) || status=1; \
	done > $(REPORTS)/spare_report.txt; \
	for level in $(TOP) $(TOP_ECO); do \
	    echo "== $$level/final.def"; \
	    $(SPARE_REPORT) $(CHAIN)/abstract/$(CHAIN_TOP).lef --def $$level/final.def --spares $(TOP)/spares.csv \
	        --groups $(TOP)/spare_groups.csv --max-distance $(SPARE_DISTANCE_TOP) --revision $(SPARE_REVISION) \
	        || status=1; \
	done >> $(REPORTS)/spare_report.txt; \
	cat $(REPORTS)/spare_report.txt; \
	if [ $$status -ne 0 ]; then echo "spare-report: failed"; exit 1; fi

# Pictures of both routed ECO levels with their spare groups, and at the top
# the revision ties, marked
SPARE_PICTURE = $(PYTHON) flow/spare_picture.py --layer-map $(KIT_DIR)/KLayout/asap7.lyp

picture-spares:
	$(SPARE_PICTURE) $(CHAIN_ECO)/final.gds --groups $(CHAIN)/spare_groups.csv --pad 1.0 --width 600 \
	    -o doc/pictures/bsc_chain_spares.png
	$(SPARE_PICTURE) $(TOP_ECO)/final.gds --groups $(TOP)/spare_groups.csv --revision $(TOP)/revision.csv \
	    --pad 3.0 --width 2400 -o doc/pictures/bsc_top_spares.png
