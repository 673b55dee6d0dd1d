{
  "top": "bf_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bf_tracking.sv",
    "rtl/bf_phase.sv",
    "rtl/bf_sincos.sv",
    "rtl/bf_cmul.sv",
    "rtl/bf_beam.sv",
    "rtl/bf_lane.sv",
    "rtl/bf_tile.sv"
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
      "rtl/sync_cell.sv",
      "rtl/ring_bank.sv",
      "rtl/bf_reset.sv",
      "rtl/bf_clock_divider.sv",
      "rtl/axi_lite_slave.sv",
      "rtl/bf_register_port.sv",
      "rtl/bf_feeder.sv",
      "rtl/bf_column_adder.sv",
      "rtl/bf_control_pipe.sv",
      "rtl/bf_ring_input.sv",
      "rtl/bf_ring_buffer.sv",
      "rtl/bf_ring_output.sv",
      "rtl/essence_bf.sv",
      "tb/essence_bf_tb_pkg.sv",
      "tb/essence_bf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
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
  "model": "model/essence_bf_model.py",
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
