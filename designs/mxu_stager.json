{
  "top": "mxu_stager",
  "files": [
    "rtl/mxu_icg.sv",
    "rtl/mxu_sram_64x64.sv",
    "rtl/mxu_stager_l2_read.sv",
    "rtl/mxu_stager_operand_writer.sv",
    "rtl/mxu_stager_compute.sv",
    "rtl/mxu_stager_slice.sv",
    "rtl/mxu_stager_quadrant_port.sv",
    "rtl/mxu_stager.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mxu_tb",
    "files": [
      "rtl/mxu_sync.sv",
      "rtl/mxu_reset_sync.sv",
      "rtl/mxu_ring_station.sv",
      "rtl/mxu_sequencer_line_check.sv",
      "rtl/mxu_sequencer.sv",
      "rtl/mxu_pe.sv",
      "rtl/mxu_quadrant.sv",
      "rtl/mxu.sv",
      "model/mxu_model.sv",
      "tb/mxu_tb_random.sv",
      "tb/mxu_tb_l2.sv",
      "tb/mxu_tb_ring.sv",
      "tb/mxu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_stager",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=reset_core",
      "+test=reset_short",
      "+test=reset_ring",
      "+test=ordering",
      "+test=store_latency",
      "+test=config"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mxu_stager/config.mk",
    "sdc": [
      "constraints/mxu_stager.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
