{
  "top": "scrb",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/lane_rx.sv",
    "rtl/eb_read.sv",
    "rtl/deskew.sv",
    "rtl/rs_decoder.sv",
    "rtl/rs_encoder.sv",
    "rtl/cmd_queue.sv",
    "rtl/read_path.sv",
    "rtl/write_path.sv",
    "rtl/line_buffer.sv",
    "rtl/tracker.sv",
    "rtl/patrol.sv",
    "rtl/sparing.sv",
    "rtl/error_log.sv",
    "rtl/regs.sv",
    "rtl/mgmt_bridge.sv",
    "rtl/scrb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[0]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[1]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[2]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[3]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[4]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[5]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[6]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[7]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[8]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[9]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[10]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[11]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[12]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[13]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[14]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[15]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[16]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[17]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[18]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk[19]",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scrb_tb",
    "files": [
      "tb/scrb_ref_pkg.sv",
      "tb/scrb_lane_phy.sv",
      "tb/scrb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=phase +phase=0 +seed=1",
      "+test=phase +phase=1 +seed=1",
      "+test=phase +phase=2 +seed=1",
      "+test=phase +phase=3 +seed=1",
      "+test=phase +phase=4 +seed=1",
      "+test=phase +phase=5 +seed=1",
      "+test=phase +phase=6 +seed=1",
      "+test=phase +phase=7 +seed=1",
      "+test=reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=codec +seed=2",
      "+test=sparing +seed=4 +untrained_writes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/scrb_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}