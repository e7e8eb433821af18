{
  "top": "kingbird",
  "files": [
    "rtl/kb_clock_gate.sv",
    "rtl/kb_clock_mux.sv",
    "rtl/kb_sync.sv",
    "rtl/kb_reset_sync.sv",
    "rtl/kb_sram_port.sv",
    "rtl/kb_sram_512x32.sv",
    "rtl/kb_sram_256x32.sv",
    "rtl/kb_sram_256x16.sv",
    "rtl/kb_sample_in.sv",
    "rtl/kb_timing_recovery.sv",
    "rtl/kb_equalizer.sv",
    "rtl/kb_sincos_table.sv",
    "rtl/kb_carrier_loop.sv",
    "rtl/kb_measure.sv",
    "rtl/kb_history.sv",
    "rtl/kb_channel_regs.sv",
    "rtl/kb_mbist.sv",
    "rtl/kb_channel.sv",
    "rtl/kb_trigger.sv",
    "rtl/kb_ahb_slave.sv",
    "rtl/kb_bus_bridge.sv",
    "rtl/kb_registers.sv",
    "rtl/kb_ijtag_network.sv",
    "rtl/kingbird.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kingbird_tb",
    "files": [
      "tb/kingbird_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=trigger",
      "+test=reset",
      "+test=tck_stopped",
      "+test=ahb_access",
      "+test=ppm",
      "+test=ahb_wait",
      "+test=spacing",
      "+test=mbist",
      "+test=drain"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kingbird.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}