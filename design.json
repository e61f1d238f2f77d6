{
  "top": "window_buffer",
  "files": [
    "rtl/window_buffer_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_bank.sv",
    "rtl/fp16_to_fp32.sv",
    "rtl/fp32_to_fp16.sv",
    "rtl/refill_path.sv",
    "rtl/drain_path.sv",
    "rtl/config_registers.sv",
    "rtl/ring_node.sv",
    "rtl/core_handshake.sv",
    "rtl/address_generator.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_map.sv",
    "rtl/tile_sequencer.sv",
    "rtl/bank_wing.sv",
    "rtl/tap_assembly.sv",
    "rtl/writeback_input.sv",
    "rtl/window_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "window_buffer_tb",
    "files": [
      "tb/window_buffer_tb_pkg.sv",
      "tb/window_buffer_model_figures.sv",
      "tb/window_buffer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=refill",
      "+test=drain",
      "+test=core_reset",
      "+test=core_handshake +ring_period_ns=10.011",
      "+test=ring_reset +ring_period_ns=9.987 +ring_phase_ns=6.113",
      "+test=registers",
      "+test=wrap +ring_period_ns=10.004",
      "+test=formats,writeback_error",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_cuts +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_offers +verilator+rand+reset+2 +verilator+seed+21"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/window_buffer_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/window_buffer_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
