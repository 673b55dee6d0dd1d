{
  "top": "essence_bf",
  "files": [
    "build/metal_eco/src/rtl/clock_gate.sv",
    "build/metal_eco/src/rtl/bf_tracking.sv",
    "build/metal_eco/src/rtl/bf_phase.sv",
    "build/metal_eco/src/rtl/bf_sincos.sv",
    "build/metal_eco/src/rtl/bf_cmul.sv",
    "build/metal_eco/src/rtl/bf_beam.sv",
    "build/metal_eco/src/rtl/bf_lane.sv",
    "build/metal_eco/src/rtl/bf_tile.sv",
    "build/metal_eco/src/rtl/sync_cell.sv",
    "build/metal_eco/src/rtl/ring_bank.sv",
    "build/metal_eco/src/rtl/bf_reset.sv",
    "build/metal_eco/src/rtl/bf_clock_divider.sv",
    "build/metal_eco/src/rtl/axi_lite_slave.sv",
    "build/metal_eco/src/rtl/bf_register_port.sv",
    "build/metal_eco/src/rtl/bf_feeder.sv",
    "build/metal_eco/src/rtl/bf_column_adder.sv",
    "build/metal_eco/src/rtl/bf_control_pipe.sv",
    "build/metal_eco/src/rtl/bf_ring_input.sv",
    "build/metal_eco/src/rtl/bf_ring_buffer.sv",
    "build/metal_eco/src/rtl/bf_ring_output.sv",
    "build/metal_eco/src/rtl/essence_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "essence_bf_tb",
    "files": [
      "build/metal_eco/src/tb/essence_bf_tb_pkg.sv",
      "build/metal_eco/src/tb/essence_bf_tb.sv"
    ],
    "inc": [
      "build/metal_eco/src/tb"
    ],
    "data": [
      "build/metal_eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=apply_hold",
      "+test=ring_lead",
      "+test=ring_stall",
      "+test=resets_core",
      "+test=resets_axi",
      "+test=resets_both +seed=2",
      "+test=resets_both +seed=7",
      "+test=axi_errors",
      "+test=saturation",
      "+test=power_up +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/metal_eco/src/model/essence_bf_model.py",
  "macros": [
    "fakeram_256x128",
    "bf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/essence_bf.func.sdc"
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
