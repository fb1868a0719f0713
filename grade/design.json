{
  "top": "rda",
  "files": [
    "rtl/rda_sync.sv",
    "rtl/rda_reset_sync.sv",
    "rtl/rda_clock_gate.sv",
    "rtl/rda_secded_decoder.sv",
    "rtl/rda_sram_2p_128x64.sv",
    "rtl/rda_capture_buffer.sv",
    "rtl/rda_beat_aligner.sv",
    "rtl/rda_arrival_tracker.sv",
    "rtl/rda_release.sv",
    "rtl/rda_return_queue.sv",
    "rtl/rda_subchannel.sv",
    "rtl/rda_cmd_intake.sv",
    "rtl/rda_reg_port.sv",
    "rtl/rda_regfile.sv",
    "rtl/rda_mbist.sv",
    "rtl/rda_tap.sv",
    "rtl/rda.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rda_tb",
    "files": [
      "build/bench/src/tb/rda_model.sv",
      "build/bench/src/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/bench/src/tb/rda_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure +seed=1",
      "+test=errors",
      "+test=collision",
      "+test=registers",
      "+test=resets",
      "+test=crossings",
      "+test=tap",
      "+test=bist_fault +sram_fault=7:20",
      "+test=random +seed=1",
      "+test=late_overlap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/bench/src/tb/rda_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/rda_9600/rda_func.sdc"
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
