{
  "top": "bsc",
  "files": [
    "rtl/bsc_pkg.sv",
    "rtl/bsc_revision_pkg.sv",
    "rtl/bsc.sv",
    "rtl/bsc_bus.sv",
    "rtl/bsc_chain.sv",
    "rtl/bsc_chain_input.sv",
    "rtl/bsc_chain_port.sv",
    "rtl/bsc_clock_gate.sv",
    "rtl/bsc_cmd_cdc.sv",
    "rtl/bsc_combiner.sv",
    "rtl/bsc_cordic.sv",
    "rtl/bsc_core_ctrl.sv",
    "rtl/bsc_divider.sv",
    "rtl/bsc_fit.sv",
    "rtl/bsc_input.sv",
    "rtl/bsc_layer.sv",
    "rtl/bsc_multiplier.sv",
    "rtl/bsc_out_fifo.sv",
    "rtl/bsc_pilot.sv",
    "rtl/bsc_port_gate.sv",
    "rtl/bsc_qpsk.sv",
    "rtl/bsc_regfile.sv",
    "rtl/bsc_reset_sync.sv",
    "rtl/bsc_residual.sv",
    "rtl/bsc_revision.sv",
    "rtl/bsc_rotator.sv",
    "rtl/bsc_sine_table.sv",
    "rtl/bsc_solver.sv",
    "rtl/bsc_sram_256x64.sv",
    "rtl/bsc_status_cdc.sv",
    "rtl/bsc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "reg_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "bsc_tb",
    "files": [
      "tb/bsc_tb_if.sv",
      "tb/bsc_tb_pkg.sv",
      "tb/bsc_tb_tests.sv",
      "tb/bsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=backpressure +then=reset_one_carrier",
      "+test=registers",
      "+test=solver",
      "+test=overrun",
      "+test=reset_phase +then=core_reset_alone",
      "+test=reset_crossing +then=core_reset_leftover",
      "+test=reset_symbol",
      "+test=reg_reset +then=core_reset_resend",
      "+test=reset_both +then=reset_order",
      "+test=reset_both +seed=2 +then=core_reset_then_reg_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bsc_model.py",
  "macros": [
    "fakeram_256x64",
    "bsc_chain"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bsc_func.sdc",
      "constraints/bsc_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
