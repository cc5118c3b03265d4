# Team tools and their options (tools/README.rst)

THREADS ?= 8

# Synthesis
SYNTH := gatesyn
SYNTH_RUN = SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(LEFS)" $(SYNTH) tools/synth.tcl
SYNTH_VERSION = $(SYNTH) --version

# Place and route, with a fixed thread count
LAYOUT := laypnr
LAYOUT_RUN = $(LAYOUT) -threads $(THREADS) -exit
LAYOUT_VERSION = $(LAYOUT) -version

# Equivalence of a layout's netlist with the RTL
EQUIV := eqcheck
EQUIV_RUN = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" LIBS="$(LIBS_SS)" tools/equiv.sh
EQUIV_VERSION = $(EQUIV) --version

# Simulation
SIM := poppy
SIM_VERSION = $(SIM) --version

# Gate-level simulation in four states, with the cells' timing off. The
# scripts put the testbench's top module for @TOP@ and a file list for @FILES@.
SIM_RUN = $(SIM) sim -nospecify --threads $(SIM_THREADS) --top @TOP@ -f @FILES@

# RTL simulation with a dump of the design's nets, for the power estimate. The
# scripts put the top module for @TOP@ and a file list for @FILES@. Unpacked
# arrays go into the dump as well, because many registers are held in them.
SIM_DUMP_ARRAYS := +vcd_arrays
SIM_DUMP_RUN = $(SIM) sim --threads $(SIM_THREADS) $(SIM_DUMP_ARRAYS) --top @TOP@ -f @FILES@
