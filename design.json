{
  "top": "stub_router",
  "files": [
    "rtl/stub_router_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/clear_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/event_counter.sv",
    "rtl/link_table.sv",
    "rtl/link_input.sv",
    "rtl/group_switch.sv",
    "rtl/transport_stage.sv",
    "rtl/sector_merge.sv",
    "rtl/bank_sram.sv",
    "rtl/sector_bank.sv",
    "rtl/output_formatter.sv",
    "rtl/frame_scheduler.sv",
    "rtl/axi_slave.sv",
    "rtl/register_file.sv",
    "rtl/stub_router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "cfg_clk",
      "period_ns": 12.9,
      "target_ns": 12.9
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stub_router_tb",
    "files": [
      "model/stub_router_model.sv",
      "tb/stub_router_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "defines": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=overlap",
      "+test=group_burst",
      "+test=single_group",
      "+test=bank_full",
      "+test=sync",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=tags",
      "+test=random +seed=1",
      "+test=config_window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stub_router_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/stub_router.sdc"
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
