{
  "top": "groundsel",
  "files": [
    "rtl/groundsel_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/cdc_handshake.sv",
    "rtl/apb_regs.sv",
    "rtl/core_ctrl.sv",
    "rtl/brick_io.sv",
    "rtl/desc_queue.sv",
    "rtl/ray_stepper.sv",
    "rtl/lane.sv",
    "rtl/bundle_sum.sv",
    "rtl/projector.sv",
    "rtl/bank_arbiter.sv",
    "rtl/scatter_network.sv",
    "rtl/gather_network.sv",
    "rtl/brick_bank.sv",
    "rtl/brick_buffer.sv",
    "rtl/blur_input_fifo.sv",
    "rtl/blur_mac.sv",
    "rtl/proj_out_stage.sv",
    "rtl/blur_output_queue.sv",
    "rtl/detector_blur.sv",
    "rtl/groundsel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "groundsel_tb",
    "files": [
      "tb/groundsel_tb_pkg.sv",
      "tb/handshake_checker.sv",
      "tb/groundsel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=fwd_brick",
      "+test=tr_pass",
      "+test=conflicts",
      "+test=edges",
      "+test=faces",
      "+test=views",
      "+test=backpressure",
      "+test=live",
      "+test=resets",
      "+test=reset_min",
      "+test=workload",
      "+test=saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/groundsel_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/groundsel/setup.tcl",
    "sdc": [
      "constraints/groundsel_func.sdc"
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
