{
  "top": "hha_top",
  "files": [
    "rtl/hha_clock_gate.sv",
    "rtl/hha_rf128x64.sv",
    "rtl/hha_rf64x64.sv",
    "rtl/hha_hash.sv",
    "rtl/hha_input_stage.sv",
    "rtl/hha_sketch_row.sv",
    "rtl/hha_sketch.sv",
    "rtl/hha_cam.sv",
    "rtl/hha_victim_first.sv",
    "rtl/hha_victim_scan.sv",
    "rtl/hha_victim.sv",
    "rtl/hha_payload.sv",
    "rtl/hha_table.sv",
    "rtl/hha_partition.sv",
    "rtl/hha_sync.sv",
    "rtl/hha_reset_sync.sv",
    "rtl/hha_cdc_toggle_rx.sv",
    "rtl/hha_ctrl_counter.sv",
    "build/a1/rtl/hha_apb_regs.sv",
    "rtl/hha_core_regs.sv",
    "rtl/hha_query_ctrl.sv",
    "rtl/hha_ctrl_partition_regs.sv",
    "rtl/hha_pair_add.sv",
    "rtl/hha_chain_add.sv",
    "rtl/hha_result_fifo.sv",
    "rtl/hha_merge_result_port.sv",
    "rtl/hha_merge.sv",
    "rtl/hha_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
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
    "top": "hha_top_tb",
    "files": [
      "build/a1/tb/hha_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload +cases=workload",
      "+test=cases +cases=hazards,skewed,tag_end,tlast_disabled,tlast_first,tlast_last,tlast_none,buckets,sketch,victims",
      "+test=cases +cases=hazards,tlast_first,tlast_last,tlast_disabled,tag_end +stall=50 +seed=1",
      "+test=cases +cases=tlast_none,skewed,workload +stall=80 +seed=2",
      "+test=registers +cases=workload",
      "+test=core_reset +cases=workload",
      "+test=apb_reset +cases=workload",
      "+test=both_reset +cases=workload",
      "+test=sweep_core",
      "+test=sweep_apb",
      "+test=control",
      "+test=cases +cases=heavy +watchdog_us=120"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/hha_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "hha_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hha_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
