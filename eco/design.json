{
  "top": "delavan_duc",
  "files": [
    "build/eco/src/rtl/duc_pkg.sv",
    "build/eco/src/rtl/duc_sync.sv",
    "build/eco/src/rtl/duc_reset_sync.sv",
    "build/eco/src/rtl/duc_clock_gate.sv",
    "build/eco/src/rtl/duc_regfile_64x64.sv",
    "build/eco/src/rtl/duc_regfile_128x64.sv",
    "build/eco/src/rtl/duc_ram_256x32.sv",
    "build/eco/src/rtl/duc_lane_writer.sv",
    "build/eco/src/rtl/duc_lane_reader.sv",
    "build/eco/src/rtl/duc_lane.sv",
    "build/eco/src/rtl/duc_release.sv",
    "build/eco/src/rtl/duc_deframer.sv",
    "build/eco/src/rtl/duc_context.sv",
    "build/eco/src/rtl/duc_gain_ramp.sv",
    "build/eco/src/rtl/duc_mac.sv",
    "build/eco/src/rtl/duc_engine_select.sv",
    "build/eco/src/rtl/duc_engine_output.sv",
    "build/eco/src/rtl/duc_engine.sv",
    "build/eco/src/rtl/duc_back_line.sv",
    "build/eco/src/rtl/duc_halfband1.sv",
    "build/eco/src/rtl/duc_halfband2.sv",
    "build/eco/src/rtl/duc_cordic.sv",
    "build/eco/src/rtl/duc_nco_mixer.sv",
    "build/eco/src/rtl/duc_combiner.sv",
    "build/eco/src/rtl/duc_ahb_slave.sv",
    "build/eco/src/rtl/duc_bridge_core.sv",
    "build/eco/src/rtl/duc_registers.sv",
    "build/eco/src/rtl/delavan_duc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    },
    {
      "port": "lane_clk0",
      "period_ns": 10.85,
      "target_ns": 10.85
    },
    {
      "port": "lane_clk1",
      "period_ns": 10.85,
      "target_ns": 10.85
    },
    {
      "port": "lane_clk2",
      "period_ns": 10.85,
      "target_ns": 10.85
    },
    {
      "port": "lane_clk3",
      "period_ns": 10.85,
      "target_ns": 10.85
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "delavan_duc_tb",
    "files": [
      "build/eco/src/tb/duc_tb_ahb_master.sv",
      "build/eco/src/tb/duc_tb_lane_driver.sv",
      "build/eco/src/tb/duc_tb_output_monitor.sv",
      "build/eco/src/tb/delavan_duc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=reprime",
      "+test=errors",
      "+test=symbols",
      "+test=markers",
      "+test=latency",
      "+test=resets",
      "+test=settle",
      "+test=swap",
      "+test=registers",
      "+test=bridge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/duc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/delavan_duc_func.sdc"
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
