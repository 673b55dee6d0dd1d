{
  "top": "bf_tile",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/bf_tracking.sv",
    "build/eco/src/rtl/bf_phase.sv",
    "build/eco/src/rtl/bf_sincos.sv",
    "build/eco/src/rtl/bf_cmul.sv",
    "build/eco/src/rtl/bf_beam.sv",
    "build/eco/src/rtl/bf_lane.sv",
    "build/eco/src/rtl/bf_tile.sv"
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
    "sync": true
  },
  "bench": {
    "top": "essence_bf_tb",
    "files": [
      "build/eco/src/rtl/sync_cell.sv",
      "build/eco/src/rtl/ring_bank.sv",
      "build/eco/src/rtl/bf_reset.sv",
      "build/eco/src/rtl/bf_clock_divider.sv",
      "build/eco/src/rtl/axi_lite_slave.sv",
      "build/eco/src/rtl/bf_register_port.sv",
      "build/eco/src/rtl/bf_feeder.sv",
      "build/eco/src/rtl/bf_column_adder.sv",
      "build/eco/src/rtl/bf_control_pipe.sv",
      "build/eco/src/rtl/bf_ring_input.sv",
      "build/eco/src/rtl/bf_ring_buffer.sv",
      "build/eco/src/rtl/bf_ring_output.sv",
      "build/eco/src/rtl/essence_bf.sv",
      "build/eco/src/tb/essence_bf_tb_pkg.sv",
      "build/eco/src/tb/essence_bf_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/essence_bf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/bf_tile.func.sdc"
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
