{
  "top": "kingbird",
  "files": [
    "build/src/rtl/kb_clock_gate.sv",
    "build/src/rtl/kb_clock_mux.sv",
    "build/src/rtl/kb_sync.sv",
    "build/src/rtl/kb_reset_sync.sv",
    "build/src/rtl/kb_sram_port.sv",
    "build/src/rtl/kb_sram_512x32.sv",
    "build/src/rtl/kb_sram_256x32.sv",
    "build/src/rtl/kb_sram_256x16.sv",
    "build/src/rtl/kb_sample_in.sv",
    "build/src/rtl/kb_timing_recovery.sv",
    "build/src/rtl/kb_equalizer.sv",
    "build/src/rtl/kb_sincos_table.sv",
    "build/src/rtl/kb_carrier_loop.sv",
    "build/src/rtl/kb_measure.sv",
    "build/src/rtl/kb_history.sv",
    "build/src/rtl/kb_channel_regs.sv",
    "build/src/rtl/kb_mbist.sv",
    "build/src/rtl/kb_channel.sv",
    "build/src/rtl/kb_trigger.sv",
    "build/src/rtl/kb_ahb_slave.sv",
    "build/src/rtl/kb_bus_bridge.sv",
    "build/src/rtl/kb_registers.sv",
    "build/src/rtl/kb_ijtag_network.sv",
    "build/src/rtl/kingbird.sv"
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
      "build/src/tb/kingbird_tb.sv"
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
      "+test=tck_stopped +then=single",
      "+test=ahb_access +then=limit_meet",
      "+test=ppm",
      "+test=ahb_wait +then=history_post",
      "+test=spacing",
      "+test=mbist +then=bist_setup",
      "+test=drain +then=adaptation"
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
