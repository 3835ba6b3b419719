{
  "top": "scrb",
  "files": [
    "build/src/rtl/sync_2ff.sv",
    "build/src/rtl/reset_sync.sv",
    "build/src/rtl/clock_mux.sv",
    "build/src/rtl/clock_gate.sv",
    "build/src/rtl/sram_64x256.sv",
    "build/src/rtl/sram_256x64.sv",
    "build/src/rtl/sram_256x32.sv",
    "build/src/rtl/lane_rx.sv",
    "build/src/rtl/eb_read.sv",
    "build/src/rtl/deskew.sv",
    "build/src/rtl/rs_decoder.sv",
    "build/src/rtl/rs_encoder.sv",
    "build/src/rtl/cmd_queue.sv",
    "build/src/rtl/read_path.sv",
    "build/src/rtl/write_path.sv",
    "build/src/rtl/line_buffer.sv",
    "build/src/rtl/tracker.sv",
    "build/src/rtl/patrol.sv",
    "build/src/rtl/sparing.sv",
    "build/src/rtl/error_log.sv",
    "build/src/rtl/regs.sv",
    "build/src/rtl/mgmt_bridge.sv",
    "build/src/rtl/scrb.sv"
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
      "build/src/tb/scrb_ref_pkg.sv",
      "build/src/tb/scrb_lane_phy.sv",
      "build/src/tb/scrb_tb.sv"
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
  "model": "build/src/tb/scrb_ref_pkg.sv",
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