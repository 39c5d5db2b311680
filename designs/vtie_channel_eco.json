{
  "top": "vtie_channel",
  "files": [
    "build/eco/rtl/vtie_sync.sv",
    "build/eco/rtl/vtie_reset_sync.sv",
    "build/eco/rtl/vtie_clock_mux.sv",
    "build/eco/rtl/vtie_lane_rx.sv",
    "build/eco/rtl/vtie_elastic_buffer.sv",
    "build/eco/rtl/vtie_deskew.sv",
    "build/eco/rtl/vtie_crc_check.sv",
    "build/eco/rtl/vtie_record_decode.sv",
    "build/eco/rtl/vtie_channel.sv"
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
      "build/eco/rtl/vtie_clock_reset.sv",
      "build/eco/rtl/vtie_sram_2p_128x64.sv",
      "build/eco/rtl/vtie_edge_queue.sv",
      "build/eco/rtl/vtie_merge.sv",
      "build/eco/rtl/vtie_burst_classifier.sv",
      "build/eco/rtl/vtie_measure.sv",
      "build/eco/rtl/vtie_sram_1p_256x128.sv",
      "build/eco/rtl/vtie_burst_table.sv",
      "build/eco/rtl/vtie_result_port.sv",
      "build/eco/rtl/vtie_axi_slave.sv",
      "build/eco/rtl/vtie_regs_core.sv",
      "build/eco/rtl/vtie_regs.sv",
      "build/eco/rtl/vtie_top.sv",
      "build/eco/tb/vtie_tb_lane_driver.sv",
      "build/eco/tb/vtie_tb_axi_master.sv",
      "build/eco/tb/vtie_tb_result_monitor.sv",
      "build/eco/tb/vtie_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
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
      "+test=lanestop,lane_restart,lane_restart_mirror",
      "+test=table",
      "+test=corners"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/vtie_model.py",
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
