# RTL build of the testbench and its runs, for the mutant runs
#
# This stands apart from tools.mk for the same reason as power_sim.mk: every
# synthesis and layout stage takes the checksum of tools.mk.

# The simulator's Verilator-style build of the testbench, one thread in the
# model and SIM_BENCH_THREADS in the build. The scripts put the top module for
# @TOP@, the build folder for @DIR@ and a file list for @FILES@.
SIM_BENCH_THREADS ?= 4
SIM_BENCH_BUILD = $(SIM) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --threads 1 -j $(SIM_BENCH_THREADS) --top-module @TOP@ -Mdir @DIR@ \
    -o bench -f @FILES@

# One run of the bench. The run's plusargs follow.
SIM_BENCH_RUN = @DIR@/bench +verilator+seed+1
