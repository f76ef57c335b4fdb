{
  "top": "sdb",
  "files": [
    "rtl/sdb_sync.sv",
    "rtl/sdb_toggle_sync.sv",
    "rtl/sdb_reset_sync.sv",
    "rtl/sdb_clock_gate.sv",
    "rtl/sdb_ram_64x64.sv",
    "rtl/sdb_ram_128x64.sv",
    "rtl/sdb_decode.sv",
    "rtl/sdb_area.sv",
    "rtl/sdb_pack.sv",
    "rtl/sdb_pipe.sv",
    "rtl/sdb_issue.sv",
    "rtl/sdb_xbar.sv",
    "rtl/sdb_bank.sv",
    "rtl/sdb_skid_queue.sv",
    "rtl/sdb_shot_in.sv",
    "rtl/sdb_tile_ctrl.sv",
    "rtl/sdb_drain.sv",
    "rtl/sdb_mbist.sv",
    "rtl/sdb_core_regs.sv",
    "rtl/sdb_apb_regs.sv",
    "rtl/sdb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_apb",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdb_tb",
    "files": [
      "tb/sdb_ref_pkg.sv",
      "tb/sdb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=latency",
      "+test=random",
      "+test=malformed",
      "+test=ready_stress",
      "+test=apb",
      "+test=bist",
      "+test=bist_fault +ram_fault_64=5:7",
      "+test=resets",
      "+test=model",
      "+test=saturation"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sdb_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sdb_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
