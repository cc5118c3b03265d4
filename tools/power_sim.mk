# Gate-level run of the routed netlists for the power and IR work
#
# This stands apart from tools.mk because every synthesis and layout stage
# takes the checksum of tools.mk, so an edit there would rebuild both levels.

# The simulator's Verilator-style build, with a SAIF of every net. Nets named
# with a leading underscore are most of the netlist's, so they are traced too.
# The scripts put the top module for @TOP@, the build folder for @DIR@ and a
# file list for @FILES@.
SIM_GATE_BUILD = $(SIM) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal \
    --x-initial unique --x-assign unique -j $(SIM_GATE_THREADS) --top-module @TOP@ -Mdir @DIR@ -o sim -f @FILES@

# Registers start at random values until the reset clears them
SIM_GATE_RUN = @DIR@/sim +verilator+rand+reset+2 +verilator+seed+1
