{
  "top": "tdec",
  "files": [
    "rtl/tdec_pkg.sv",
    "rtl/tdec_clock_gate.sv",
    "rtl/tdec_sram_256x256.sv",
    "rtl/tdec_sram_64x256.sv",
    "rtl/tdec_regfile_128x64.sv",
    "rtl/tdec_bus_in.sv",
    "rtl/tdec_config.sv",
    "rtl/tdec_loader.sv",
    "rtl/tdec_slot_reader.sv",
    "rtl/tdec_inner_siso.sv",
    "rtl/tdec_outer_siso.sv",
    "rtl/tdec_qpp_addr.sv",
    "rtl/tdec_extrinsic_mem.sv",
    "rtl/tdec_window_mem.sv",
    "rtl/tdec_boundary_store.sv",
    "rtl/tdec_control.sv",
    "rtl/tdec_output.sv",
    "rtl/tdec_frame_status.sv",
    "rtl/tdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tdec_tb",
    "files": [
      "tb/tdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "defines": {
      "TB_SUBBLOCKS": "1"
    },
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=config",
      "+test=reset",
      "+test=framing",
      "+test=overrun",
      "+test=drain",
      "+test=backtoback",
      "+test=discard",
      "+test=saturate",
      "+test=restart",
      "+test=hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tdec_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High-Throughput Hardware Decoder Implementation for Optical Deep-Space Communications",
      "Parallel turbo decoder thesis excerpt, chapter 4"
    ]
  }
}