{
  "top": "sabha_bf",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/stave_ingress.sv",
    "rtl/prefix_adder.sv",
    "rtl/channelizer_fir.sv",
    "rtl/channelizer_butterfly.sv",
    "rtl/channelizer_twiddle.sv",
    "rtl/channelizer_fft.sv",
    "rtl/channelizer.sv",
    "rtl/snapshot_buffer.sv",
    "rtl/focus_sequencer.sv",
    "rtl/rotation_lane.sv",
    "rtl/rotation_array.sv",
    "rtl/beam_buffer.sv",
    "rtl/recombiner.sv",
    "rtl/register_port.sv",
    "rtl/revision_tie.sv",
    "rtl/register_file.sv",
    "rtl/sabha_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sabha_bf_tb",
    "files": [
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/sabha_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=burst",
      "+test=backpressure",
      "+test=registers",
      "+test=zones",
      "+test=order",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=scan_mode",
      "+test=job_reset",
      "+test=stress"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sabha_bf_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/flow.sdc",
      "constraints/sabha_bf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
