{
  "top": "barnstaple_rtx",
  "files": [
    "rtl/rtx_sram_256x32.v",
    "rtl/rtx_clock_gate.v",
    "rtl/rtx_synchronizer.v",
    "rtl/rtx_reset_sync.v",
    "rtl/rtx_axis_ingress.v",
    "rtl/rtx_queue.v",
    "rtl/rtx_frame_builder.v",
    "rtl/rtx_frame_buffer.v",
    "rtl/rtx_turbo_encoder.v",
    "rtl/rtx_mapper.v",
    "rtl/rtx_sequencer.v",
    "rtl/rtx_interpolator.v",
    "rtl/rtx_output.v",
    "rtl/rtx_ring_node.v",
    "rtl/rtx_registers.v",
    "rtl/barnstaple_rtx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "axis_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axis_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "barnstaple_rtx_tb",
    "files": [
      "tb/rtx_tb_probe.sv",
      "tb/rtx_tb_model.sv",
      "tb/sram_model.v",
      "tb/barnstaple_rtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modcod",
      "+test=modcod +frames=cut",
      "+test=burst +phase=0",
      "+test=burst +phase=2",
      "+test=flush",
      "+test=coef",
      "+test=resets",
      "+test=packets",
      "+test=registers",
      "+test=notice",
      "+test=superframe"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/barnstaple_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/barnstaple_rtx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 12
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
