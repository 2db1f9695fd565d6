{
  "top": "dwp",
  "files": [
    "rtl/dwp_sync.sv",
    "rtl/dwp_reset_sync.sv",
    "rtl/dwp_clock_gate.sv",
    "rtl/dwp_sram_bank.sv",
    "rtl/dwp_sram_tag.sv",
    "rtl/dwp_project.sv",
    "rtl/dwp_apb_regs.sv",
    "rtl/dwp_job_ctrl.sv",
    "rtl/dwp_corner_project.sv",
    "rtl/dwp_planner.sv",
    "rtl/dwp_tag_lookup.sv",
    "rtl/dwp_line_list.sv",
    "rtl/dwp_axi_port.sv",
    "rtl/dwp_axi_read.sv",
    "rtl/dwp_fill.sv",
    "rtl/dwp_data_banks.sv",
    "rtl/dwp_coord.sv",
    "rtl/dwp_span_seq.sv",
    "rtl/dwp_patch_rf.sv",
    "rtl/dwp_lane.sv",
    "rtl/dwp_out_row.sv",
    "rtl/dwp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "dwp_tb",
    "files": [
      "tb/dwp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=fill_latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=border",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=cache",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dwp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dwp_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 65nm Level-1 Cache for Mobile Applications"
    ]
  }
}
