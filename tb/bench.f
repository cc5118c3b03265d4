rtl/bsc_pkg.sv
rtl/bsc_revision_pkg.sv
rtl/bsc.sv
rtl/bsc_bus.sv
rtl/bsc_chain.sv
rtl/bsc_chain_input.sv
rtl/bsc_chain_port.sv
rtl/bsc_clock_gate.sv
rtl/bsc_cmd_cdc.sv
rtl/bsc_combiner.sv
rtl/bsc_cordic.sv
rtl/bsc_core_ctrl.sv
rtl/bsc_divider.sv
rtl/bsc_fit.sv
rtl/bsc_input.sv
rtl/bsc_layer.sv
rtl/bsc_multiplier.sv
rtl/bsc_out_fifo.sv
rtl/bsc_pilot.sv
rtl/bsc_port_gate.sv
rtl/bsc_qpsk.sv
rtl/bsc_regfile.sv
rtl/bsc_reset_sync.sv
rtl/bsc_residual.sv
rtl/bsc_revision.sv
rtl/bsc_rotator.sv
rtl/bsc_sine_table.sv
rtl/bsc_solver.sv
rtl/bsc_sram_256x64.sv
rtl/bsc_status_cdc.sv
rtl/bsc_sync.sv
tb/bsc_tb_if.sv
tb/bsc_tb_pkg.sv
tb/bsc_tb_tests.sv
tb/bsc_tb.sv
