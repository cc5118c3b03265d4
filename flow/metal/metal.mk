# Metal revision 0x02 of release 1.2's top (runs/metal.rst)
#
# The base is release 1.2 built again from its own commit, which must be in
# this clone's history, and its GDS must equal the release run's. The revision
# then rewires spare cells and tie cells on the base top's routed database and
# routes the changed nets on M1 to M4 only.

METAL := $(BUILD)/bsc_metal
METAL_BASE := $(BUILD)/base
METAL_BASE_SRC := $(METAL_BASE)/src
METAL_BASE_BUILD := $(METAL_BASE_SRC)/build
METAL_BASE_COMMIT := 0ff0a3d5523f9dd5d92765c6b593134bd1e6b352
METAL_BASE_SUMS := flow/metal/base_gds.sha256
METAL_BASE_CHAIN := $(METAL_BASE_BUILD)/bsc_chain
METAL_BASE_CHAIN_ECO := $(METAL_BASE_BUILD)/bsc_chain_eco
METAL_BASE_TOP_ECO := $(METAL_BASE_BUILD)/bsc_eco
METAL_THREADS := 8

# The changed logic and the revision byte that the ties must give
METAL_PATCH := flow/metal/core_reset.txt
METAL_REVISION = 0x$(shell sed -n "s/.*logic \[7:0\] REVISION = 8'h\([0-9A-Fa-f]*\);.*/\1/p" rtl/bsc_revision_pkg.sv)

# Changed nets are routed on M2 to M4, and may reach M1 at the pins. The
# window around their pins bounds where the new wires may go.
METAL_LAYERS := M2-M4
METAL_WIRE_LAYERS := M1-M4
METAL_WINDOW := 5

METAL_CHAIN_LEF = $(METAL_BASE_CHAIN_ECO)/abstract/bsc_chain.lef
METAL_CHAIN_LIBS = $(foreach corner,slow fast,$(METAL_BASE_CHAIN_ECO)/abstract/bsc_chain_$(corner).lib)
METAL_LAYOUT_ENV = LIBS="$(LIBS_SS)" LIBS_FAST="$(LIBS_FF)" CHAIN_LEF=$(METAL_CHAIN_LEF) \
    CHAIN_LIB=$(word 1,$(METAL_CHAIN_LIBS)) CHAIN_LIB_FAST=$(word 2,$(METAL_CHAIN_LIBS)) SDC=$(TOP_SDC) OUT=$(METAL)

.PHONY: metal-base metal-base-layout metal-base-eco metal-base-check metal-base-check-bad metal \
    signoff-base-chain signoff-base-chain-eco signoff-metal

# ---------------------------------------------------------------------------
# Base: release 1.2 from its own commit

$(METAL_BASE)/source.txt: FORCE
	@git cat-file -e $(METAL_BASE_COMMIT)^{commit} 2>/dev/null || { \
	    echo "metal: release 1.2's commit $(METAL_BASE_COMMIT) is not in this clone's history;"; \
	    echo "metal: the metal revision needs a clone with the full history (git fetch --unshallow)"; exit 1; }
	@if [ "$$(cat $@ 2>/dev/null)" != "$(METAL_BASE_COMMIT)" ]; then \
	    rm -rf $(METAL_BASE_SRC) && mkdir -p $(METAL_BASE_SRC) && \
	    git archive $(METAL_BASE_COMMIT) | tar -x -C $(METAL_BASE_SRC) && \
	    echo $(METAL_BASE_COMMIT) > $@ && echo "metal: release 1.2's sources taken from $(METAL_BASE_COMMIT)"; fi

# Its own flow builds both levels. A command-line setting of this run must
# not reach it, so each sub-make starts with an empty MAKEFLAGS.
METAL_BASE_MAKE = MAKEFLAGS= $(MAKE) -C $(METAL_BASE_SRC) THREADS=$(THREADS)

metal-base-layout: $(METAL_BASE)/source.txt
	$(METAL_BASE_MAKE) build/bsc_chain/final.gds abstract-chain build/bsc/final.gds build/views/fakeram_256x64_power.lib

# The ECOs take the frozen levels' instance powers from their sign-off runs:
# the partition's is this run's own sign-off of bsc_chain, and the top's is
# release 1.2's configuration limited to its power and drop checks, since
# release 1.2's run signed off that top in full
metal-base-eco: metal-base-layout signoff-base-chain
	mkdir -p $(METAL_BASE_BUILD)/signoff
	ln -sfn $(abspath $(BUILD)/signoff/bsc_chain) $(METAL_BASE_BUILD)/signoff/bsc_chain
	cd $(METAL_BASE_SRC) && time signoff run signoff/bsc.toml --only power,ir --out build/signoff/bsc \
	    -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/bsc.log
	@tail -1 $(METAL_BASE_BUILD)/signoff/bsc.log | grep -q '^SIGNOFF PARTIAL bsc' || { \
	    echo "metal: the base top's power and drop run did not finish"; exit 1; }
	$(METAL_BASE_MAKE) build/bsc_chain_eco/final.gds build/bsc_eco/final.gds abstract-chain-eco

# The metal stages start only on release 1.2's own GDS
METAL_BASE_CHECK = grep -v '^\#' $(abspath $(METAL_BASE_SUMS)) | (cd $(1) && sha256sum --check --strict -)

metal-base-check: metal-base-eco
	@mkdir -p $(METAL_BASE)
	$(call METAL_BASE_CHECK,$(METAL_BASE_BUILD)) | tee $(METAL_BASE)/gds_check.txt
	@echo "metal: the base's GDS equal release 1.2's"

# The check must fail on a base whose top is the frozen one in place of the
# top after its ECO
metal-base-check-bad: metal-base-check
	@rm -rf $(METAL_BASE)/bad && mkdir -p $(METAL_BASE)/bad/bsc_eco
	@for level in bsc_chain bsc bsc_chain_eco; do \
	    mkdir -p $(METAL_BASE)/bad/$$level && ln -sf $(abspath $(METAL_BASE_BUILD))/$$level/final.gds \
	        $(METAL_BASE)/bad/$$level/final.gds; done
	@ln -sf $(abspath $(METAL_BASE_BUILD))/bsc/final.gds $(METAL_BASE)/bad/bsc_eco/final.gds
	@status=0; $(call METAL_BASE_CHECK,$(METAL_BASE)/bad) > $(METAL_BASE)/bad/check.log 2>&1 || status=$$?; \
	cat $(METAL_BASE)/bad/check.log; \
	if [ $$status -eq 0 ]; then echo "metal-base-check-bad: a different base passed"; exit 1; fi; \
	grep -q '^bsc_eco/final.gds: FAILED$$' $(METAL_BASE)/bad/check.log || { \
	    echo "metal-base-check-bad: missing: bsc_eco/final.gds: FAILED"; exit 1; }; \
	echo "metal-base-check-bad: the check failed on a different base as expected"

# ---------------------------------------------------------------------------
# Sign-off of release 1.2's partition, frozen and after its ECO

signoff-base-chain: metal-base-layout $(SRAM_POWER_VIEW)
	mkdir -p $(BUILD)/signoff
	time signoff run signoff/bsc_chain.toml -D layout=$(METAL_BASE_BUILD) --out $(BUILD)/signoff/bsc_chain \
	    -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff/bsc_chain.log

signoff-base-chain-eco: metal-base-check $(SRAM_POWER_VIEW)
	mkdir -p $(BUILD)/signoff
	time signoff run signoff/bsc_chain_eco.toml -D layout=$(METAL_BASE_BUILD) \
	    --out $(BUILD)/signoff/bsc_chain_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 \
	    | tee $(BUILD)/signoff/bsc_chain_eco.log

# ---------------------------------------------------------------------------
# The revision

# Synthesis of the new RTL against the base partition's views, for the
# sign-off's equivalence and as the source of the changed cone
$(METAL)/synth.sum: FORCE metal-base-check
	@$(call checksum,$@,$(TOP_RTL) $(TOP_SDC) $(METAL_CHAIN_LEF) $(METAL_CHAIN_LIBS) tools/synth.tcl tools/tools.mk \
	    flow/top/rtl_top.py flow/rtl_files.py)

$(METAL)/synth/bsc.v: private LIBS_SS += $(word 1,$(METAL_CHAIN_LIBS))
$(METAL)/synth/bsc.v: private LEFS += $(METAL_CHAIN_LEF)
$(METAL)/synth/bsc.v: $(METAL)/synth.sum
	mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) > $(METAL)/synth/rtl_files.txt
	$(SYNTH_VERSION) > $(METAL)/synth/version.txt
	time $(SYNTH_RUN) $(TOP_NAME) $(TOP_SDC) $(METAL)/synth/rtl_files.txt $(METAL)/synth 2>&1 \
	    | tee $(METAL)/synth/synth.log

# Patch, route of the changed nets, splice and final views
$(METAL)/patch.sum: FORCE metal-base-check
	@$(call checksum,$@,$(METAL_BASE_TOP_ECO)/final.odb $(METAL_BASE_TOP_ECO)/final.def $(METAL_PATCH) \
	    rtl/bsc_revision_pkg.sv flow/metal/patch.tcl flow/metal/route.tcl flow/metal/splice.py flow/metal/finish.tcl \
	    flow/top/corners.tcl $(METAL_CHAIN_LEF) $(METAL_CHAIN_LIBS) $(TOP_SDC) flow/metal/metal.mk tools/tools.mk)

$(METAL)/final.odb: private THREADS := $(METAL_THREADS)
$(METAL)/final.odb: $(METAL)/patch.sum
	mkdir -p $(METAL)
	time BASE_DB=$(METAL_BASE_TOP_ECO)/final.odb PATCH=$(METAL_PATCH) REVISION=$(METAL_REVISION) OUT=$(METAL) \
	    $(LAYOUT_RUN) flow/metal/patch.tcl 2>&1 | tee $(METAL)/patch.log
	time LEFS="$(LEFS) $(METAL_CHAIN_LEF)" OUT=$(METAL) WINDOW_MARGIN=$(METAL_WINDOW) METAL_LAYERS=$(METAL_LAYERS) \
	    $(LAYOUT_RUN) flow/metal/route.tcl 2>&1 | tee $(METAL)/route.log
	$(PYTHON) flow/metal/splice.py --patched $(METAL)/patched.def --routed $(METAL)/routed_nets.def \
	    --nets $(METAL)/nets.txt --layers $(METAL_WIRE_LAYERS) --window $(METAL)/window.txt -o $(METAL)/final.def \
	    | tee $(METAL)/splice.log
	time $(METAL_LAYOUT_ENV) $(LAYOUT_RUN) flow/metal/finish.tcl 2>&1 | tee $(METAL)/finish.log
	@if grep -q 'DRT-9801' $(METAL)/finish.log; then \
	    echo "metal: a new wire lies inside a non-default rule's spacing"; exit 1; fi

$(METAL)/final.gds: $(METAL)/final.odb flow/top/gds.py
	time $(PYTHON) flow/top/gds.py --def $(METAL)/final.def --lef $(LEFS) $(METAL_CHAIN_LEF) \
	    --gds $(TOP_GDS_CELLS) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --partition bsc_chain=$(abspath $(METAL_BASE_CHAIN_ECO)/final.gds) --blank fakeram_256x64 -o $@ 2>&1 \
	    | tee $(METAL)/gds.log

metal: $(METAL)/final.gds $(METAL)/synth/bsc.v

# The committed bump sources must be the revised top's bumps
signoff-metal: metal signoff-base-chain-eco $(SRAM_POWER_VIEW)
	$(PYTHON) flow/bumps.py --def $(METAL)/final.def --config $(TOP_SIGNOFF) --check
	mkdir -p $(BUILD)/signoff
	time signoff run signoff/bsc_metal.toml --out $(BUILD)/signoff/bsc_metal -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    2>&1 | tee $(BUILD)/signoff/bsc_metal.log

# ---------------------------------------------------------------------------
# The project's own checks on the revision. The base partition after its ECO
# is the revision's partition.

METAL_VERIFY := $(BUILD)/verify_metal
METAL_REPORTS := $(BUILD)/reports_metal
METAL_POWER := $(BUILD)/power_metal
METAL_IR := $(BUILD)/ir_metal

.PHONY: equiv-metal equiv-metal-bad scan-sim-metal reset-sim-metal reset-sim-metal-bad flat-timing-metal \
    vt-mix-metal base-compare-metal spare-report-metal power-routed-metal gated-clocks-metal ir-maps-metal \
    combined-ir-metal handoff-metal base-compare-bad-metal mask-compare-metal mask-compare-metal-bad picture-metal

# Equivalence of the revised netlist with the new RTL, and of the base's
# netlist, which must fail
METAL_EQUIV = EQUIV_JOB=tools/equiv_top_job.yaml $(EQUIV_RUN) $(TOP_NAME)

equiv-metal equiv-metal-bad: private LIBS_SS += $(abspath $(word 1,$(METAL_CHAIN_LIBS)))

equiv-metal: metal
	time $(METAL_EQUIV) $(METAL)/final.v $(METAL)/synth/stages $(METAL)/synth/rtl_files.txt $(METAL)/equiv 2>&1 \
	    | tee $(METAL)/equiv.log

equiv-metal-bad: metal
	@status=0; $(METAL_EQUIV) $(METAL_BASE_TOP_ECO)/final.v $(METAL)/synth/stages $(METAL)/synth/rtl_files.txt \
	    $(METAL)/equiv_bad > $(METAL)/equiv_bad.log 2>&1 || status=$$?; tail -3 $(METAL)/equiv_bad.log; \
	if [ $$status -ne 1 ]; then echo "equiv-metal-bad: the base's netlist gave exit $$status, not 1"; exit 1; fi; \
	echo "equiv-metal-bad: the base's netlist differs from the new RTL, as it must"

# Scan shift and four-state reset of the revised netlist. The reset run must
# fail on the base's netlist, where STATUS reads 0x11 after rst_n is released
# first and ID ends in 0x01.
METAL_NETLISTS = --netlist $(METAL)/final.v --netlist $(METAL_BASE_CHAIN_ECO)/final.v

scan-sim-metal: metal
	mkdir -p $(METAL_VERIFY)
	time $(SCAN_SIM) --top $(TOP_NAME) $(METAL_NETLISTS) --define SCAN_LEVEL_TOP --out $(METAL_VERIFY)/scan_top 2>&1 \
	    | tee $(METAL_VERIFY)/scan_top.log

reset-sim-metal: metal
	mkdir -p $(METAL_VERIFY)
	time $(RESET_SIM) --top $(TOP_NAME) $(METAL_NETLISTS) --define RESET_LEVEL_TOP --out $(METAL_VERIFY)/reset_top \
	    2>&1 | tee $(METAL_VERIFY)/reset_top.log

reset-sim-metal-bad: metal
	mkdir -p $(METAL_VERIFY)
	$(RESET_SIM) --top $(TOP_NAME) --netlist $(METAL_BASE_TOP_ECO)/final.v --netlist $(METAL_BASE_CHAIN_ECO)/final.v \
	    --define RESET_LEVEL_TOP --out $(METAL_VERIFY)/reset_top_bad --expect-fail \
	    --expect "STATUS reads 00000011 with rst_n released first, expected 00000010" \
	    --expect "ID reads 42534301 with reg_rst_n released first" 2>&1 | tee $(METAL_VERIFY)/reset_top_bad.log

# Flat timing and the register spread, and the Vt mix
METAL_REPORT_LEVELS = REPORTS=$(METAL_REPORTS) REPORT_TOP=$(METAL) REPORT_CHAIN=$(METAL_BASE_CHAIN_ECO) \
    REPORT_CHAIN_SIGNOFF=$(BUILD)/signoff/bsc_chain_eco/report.json

flat-timing-metal: metal signoff-base-chain-eco
	$(MAKE) --no-print-directory flat-timing $(METAL_REPORT_LEVELS)

vt-mix-metal: metal
	$(MAKE) --no-print-directory vt-mix $(METAL_REPORT_LEVELS)

# Layers below M1 of both levels against release 1.2's: the top, and the
# partition as the revised top's GDS carries it
base-compare-metal: metal
	mkdir -p $(METAL_REPORTS)
	$(BASE_COMPARE) --layer-map $(BASE_LAYER_MAP) $(METAL_BASE_TOP_ECO)/final.gds $(METAL)/final.gds \
	    | tee $(METAL_REPORTS)/base_compare.txt
	$(PYTHON) flow/metal/partition_gds.py $(METAL)/final.gds --cell $(CHAIN_TOP) -o $(METAL_REPORTS)/bsc_chain.gds
	$(BASE_COMPARE) --layer-map $(BASE_LAYER_MAP) $(METAL_BASE_CHAIN_ECO)/final.gds $(METAL_REPORTS)/bsc_chain.gds \
	    | tee -a $(METAL_REPORTS)/base_compare.txt

# The masks that the revision changed, from every layer of both top GDS
# files. Only M1 to M4 and V1 to V3 may differ. The same comparison must fail
# between the base top before and after its IR ECO, whose straps are on M5 and
# above.
METAL_MASKS := M1 M2 M3 M4 V1 V2 V3
MASK_COMPARE = $(PYTHON) flow/metal/mask_compare.py --layer-map $(BASE_LAYER_MAP) --threads $(THREADS)

mask-compare-metal: metal
	mkdir -p $(METAL_REPORTS)
	$(MASK_COMPARE) $(METAL_BASE_TOP_ECO)/final.gds $(METAL)/final.gds --allow $(METAL_MASKS) \
	    | tee $(METAL_REPORTS)/mask_compare.txt

mask-compare-metal-bad: metal-base-check
	mkdir -p $(METAL_REPORTS)
	@status=0; $(MASK_COMPARE) $(METAL_BASE_BUILD)/bsc/final.gds $(METAL_BASE_TOP_ECO)/final.gds \
	    --allow $(METAL_MASKS) > $(METAL_REPORTS)/mask_compare_bad.txt 2>&1 || status=$$?; tail -2 $(METAL_REPORTS)/mask_compare_bad.txt; \
	if [ $$status -ne 1 ]; then echo "mask-compare-metal-bad: expected exit 1, got $$status"; exit 1; fi; \
	grep -q '^FAIL .* M8 drawing: differs' $(METAL_REPORTS)/mask_compare_bad.txt || { \
	    echo "mask-compare-metal-bad: missing: M8 drawing differs"; exit 1; }; \
	echo "mask-compare-metal-bad: the comparison failed on the IR ECO's straps as expected"

# Spares of both levels; the top's used ones against the change list
$(METAL)/spares.csv: $(METAL)/final.odb flow/metal/spare_list.py
	$(PYTHON) flow/metal/spare_list.py --spares $(METAL_BASE_BUILD)/bsc/spares.csv --used $(METAL)/spares_used.csv \
	    --revision $(METAL_REVISION) -o $@

# The ties' list with each bit's driver as the revision sets it; the spare
# report checks that the wiring gives that value
$(METAL)/revision.csv: $(METAL)/final.odb flow/metal/revision_ties.py
	$(PYTHON) flow/metal/revision_ties.py --ties $(METAL_BASE_BUILD)/bsc/revision.csv --revision $(METAL_REVISION) -o $@

spare-report-metal: metal $(METAL)/spares.csv $(METAL)/revision.csv
	mkdir -p $(METAL_REPORTS)
	@status=0; { echo "== $(METAL_BASE_CHAIN_ECO)/final.def"; \
	    $(SPARE_REPORT) --def $(METAL_BASE_CHAIN_ECO)/final.def --spares $(METAL_BASE_CHAIN)/spares.csv \
	        --groups $(METAL_BASE_CHAIN)/spare_groups.csv --max-distance $(SPARE_DISTANCE_CHAIN) || status=1; \
	    echo "== $(METAL)/final.def"; \
	    $(SPARE_REPORT) $(METAL_CHAIN_LEF) --def $(METAL)/final.def --spares $(METAL_BASE_BUILD)/bsc/spares.csv \
	        --groups $(METAL_BASE_BUILD)/bsc/spare_groups.csv --max-distance $(SPARE_DISTANCE_TOP) \
	        --revision $(METAL_REVISION) --used $(METAL)/spares_used.csv --changes $(METAL)/changes.csv || status=1; \
	} > $(METAL_REPORTS)/spare_report.txt; \
	cat $(METAL_REPORTS)/spare_report.txt; \
	if [ $$status -ne 0 ]; then echo "spare-report-metal: failed"; exit 1; fi

# Routed power of both workloads on the revised netlist, its gated clocks,
# the IR maps and the combined drop at 1.25 times each workload's power
METAL_POWER_LEVELS = POWER=$(METAL_POWER) POWER_ROUTED_CHAIN_NETLIST=$(abspath $(METAL_BASE_CHAIN_ECO)/final.v) \
    POWER_ROUTED_CHAIN_SPEF=$(abspath $(METAL_BASE_CHAIN_ECO)/final.spef) \
    POWER_ROUTED_TOP_NETLIST=$(abspath $(METAL)/final.v) POWER_ROUTED_TOP_SPEF=$(abspath $(METAL)/final.spef) \
    POWER_SIGNOFF_REPORT=$(BUILD)/signoff/bsc_chain_eco/report.json
METAL_IR_LEVELS = IR=$(METAL_IR) $(METAL_POWER_LEVELS) \
    IR_CHAIN_DB=$(abspath $(METAL_BASE_CHAIN_ECO)/final.odb) IR_TOP_DB=$(abspath $(METAL)/final.odb) \
    IR_TOP_DEF=$(abspath $(METAL)/final.def)

power-routed-metal: metal signoff-base-chain-eco
	$(MAKE) --no-print-directory power-routed $(METAL_POWER_LEVELS)

gated-clocks-metal: power-routed-metal
	$(GATED_CLOCKS) --dump '$(METAL_POWER)/routed/{run}_gated.txt' --saif '$(METAL_POWER)/gate/{run}.saif' \
	    --instances '$(METAL_POWER)/routed/{run}_instances.txt' --table $(METAL_POWER)/routed/gated.txt \
	    --json $(METAL_POWER)/routed/gated.json

ir-maps-metal: power-routed-metal
	$(MAKE) --no-print-directory ir-maps $(METAL_IR_LEVELS)

combined-ir-metal: ir-maps-metal signoff-metal
	$(MAKE) --no-print-directory combined-ir IR=$(METAL_IR) IR_SIGNOFF_CHAIN=$(BUILD)/signoff/bsc_chain_eco/report.json \
	    IR_SIGNOFF_TOP=$(BUILD)/signoff/bsc_metal/report.json

# Hand-off of the revision: the revised top, the base partition after its
# ECO, their sign-off runs of this build, and the change list. The layout
# report is release 1.2's, since no cell moved.
METAL_HANDOFF = HANDOFF_TOP=$(METAL) HANDOFF_CHAIN=$(METAL_BASE_CHAIN_ECO) HANDOFF_IR=$(METAL_IR) \
    HANDOFF_POWER=$(METAL_POWER)/routed HANDOFF_REPORTS=$(METAL_REPORTS) HANDOFF_SDC_DIR=$(BUILD)/handoff_sdc_metal \
    HANDOFF_TOP_SIGNOFF=bsc_metal:signoff-metal HANDOFF_CHAIN_SIGNOFF=bsc_chain_eco:signoff-base-chain-eco \
    HANDOFF_TOP_MOVED=$(METAL_BASE_TOP_ECO)/moved_cells.txt:metal-base-eco \
    HANDOFF_TOP_SPARES=$(METAL)/spares.csv:spare-report-metal \
    HANDOFF_TOP_REVISION=$(METAL)/revision.csv:spare-report-metal \
    HANDOFF_CHAIN_SPARES=$(METAL_BASE_CHAIN)/spares.csv:metal-base-layout \
    HANDOFF_LAYOUT_REPORTS="$(METAL_REPORTS)/vt_mix.txt:reports/vt_mix.txt:vt-mix-metal \
        $(METAL_REPORTS)/spare_report.txt:reports/spare_report.txt:spare-report-metal \
        $(METAL_REPORTS)/base_compare.txt:reports/base_compare.txt:base-compare-metal \
        $(METAL_REPORTS)/mask_compare.txt:reports/mask_compare.txt:mask-compare-metal" \
    HANDOFF_EXTRA="$(METAL)/changes.csv:bsc/metal_changes.csv:metal"

handoff-metal: signoff-metal signoff-base-chain-eco flat-timing-metal vt-mix-metal base-compare-metal mask-compare-metal \
    spare-report-metal power-routed-metal ir-maps-metal combined-ir-metal
	$(MAKE) --no-print-directory handoff $(METAL_HANDOFF)

# The base-layer comparison must fail on the base partition with one cell moved
base-compare-bad-metal: metal-base-layout
	$(MAKE) --no-print-directory base-compare-bad CHAIN=$(METAL_BASE_CHAIN) BASE_BAD=$(METAL_REPORTS)/base_bad

# Picture of the revision's window: M1 to M4 and V1 to V3, with every shape
# that differs from the base outlined
picture-metal: metal
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/metal/patch_picture.py $(METAL_BASE_TOP_ECO)/final.gds $(METAL)/final.gds \
	    --window $$(awk '{ printf "%.3f %.3f %.3f %.3f", $$1 / 1000, $$2 / 1000, $$3 / 1000, $$4 / 1000 }' \
	        $(METAL)/window.txt) --width 1200 -o doc/pictures/bsc_metal_patch.png
