{
  "top": "vtie_channel",
  "files": [
    "rtl/vtie_sync.sv",
    "rtl/vtie_reset_sync.sv",
    "rtl/vtie_clock_mux.sv",
    "rtl/vtie_lane_rx.sv",
    "rtl/vtie_elastic_buffer.sv",
    "rtl/vtie_deskew.sv",
    "rtl/vtie_crc_check.sv",
    "rtl/vtie_record_decode.sv",
    "rtl/vtie_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "lane0_clk",
      "period_ns": 1.9994,
      "target_ns": 1.9994
    },
    {
      "port": "lane1_clk",
      "period_ns": 1.9994,
      "target_ns": 1.9994
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vtie_tb",
    "files": [
      "rtl/vtie_clock_reset.sv",
      "rtl/vtie_sram_2p_128x64.sv",
      "rtl/vtie_edge_queue.sv",
      "rtl/vtie_merge.sv",
      "rtl/vtie_burst_classifier.sv",
      "rtl/vtie_measure.sv",
      "rtl/vtie_sram_1p_256x128.sv",
      "rtl/vtie_burst_table.sv",
      "rtl/vtie_result_port.sv",
      "rtl/vtie_axi_slave.sv",
      "rtl/vtie_regs_core.sv",
      "rtl/vtie_regs.sv",
      "rtl/vtie_top.sv",
      "tb/vtie_tb_lane_driver.sv",
      "tb/vtie_tb_axi_master.sv",
      "tb/vtie_tb_result_monitor.sv",
      "tb/vtie_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=trigger,burst_last_beat",
      "+test=align,single_lane_align",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=counters",
      "+test=frontend",
      "+test=wrap",
      "+test=errors,rejoin_order,rejoin_drain",
      "+test=lanestop",
      "+test=table",
      "+test=corners"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vtie_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/orfs/vtie_channel.mk",
    "sdc": [
      "constraints/vtie_channel.func.sdc"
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
