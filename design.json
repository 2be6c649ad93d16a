{
  "top": "nhe_top",
  "files": [
    "rtl/nhe_pkg.sv",
    "rtl/nhe_sync.sv",
    "rtl/nhe_reset_sync.sv",
    "rtl/nhe_reset_and.sv",
    "rtl/nhe_clock_gate.sv",
    "rtl/nhe_test_clock_mux.sv",
    "rtl/nhe_clock_switch.sv",
    "rtl/nhe_sram_128x64.sv",
    "rtl/nhe_sram_64x64.sv",
    "rtl/nhe_bank.sv",
    "rtl/nhe_spill_queue.sv",
    "rtl/nhe_dfi_capture.sv",
    "rtl/nhe_key_gearbox.sv",
    "rtl/nhe_key_lane.sv",
    "rtl/nhe_combine_xbar.sv",
    "rtl/nhe_pc_slice.sv",
    "rtl/nhe_merge.sv",
    "rtl/nhe_cmd_port.sv",
    "rtl/nhe_part_ctl.sv",
    "rtl/nhe_part.sv",
    "rtl/nhe_async_fifo.sv",
    "rtl/nhe_island.sv",
    "rtl/nhe_stream_pipe.sv",
    "rtl/nhe_sum.sv",
    "rtl/nhe_axi_lite.sv",
    "rtl/nhe_job_ctl.sv",
    "rtl/nhe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_ch0",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "ck_ch1",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "ck_ch2",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "ck_ch3",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "clk_bd",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_bd_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ch3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nhe_tb",
    "files": [
      "tb/cells/AND2x2_ASAP7_75t_R.sv",
      "tb/cells/AO22x2_ASAP7_75t_R.sv",
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/cells/INVx2_ASAP7_75t_R.sv",
      "tb/cells/OR2x2_ASAP7_75t_R.sv",
      "model/nhe_ref_pkg.sv",
      "tb/nhe_tb_pkg.sv",
      "tb/nhe_tb_sequencer.sv",
      "tb/nhe_tb_phy.sv",
      "tb/nhe_tb_axi_master.sv",
      "tb/nhe_tb_switch_check.sv",
      "tb/nhe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_full",
      "+test=workload_reduced",
      "+test=bin_change",
      "+test=spill_stall",
      "+test=spill_pairs",
      "+test=resets",
      "+test=abort",
      "+test=axi_errors",
      "+test=keycount",
      "+test=lanes",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nhe_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "macros/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "macros/fakeregfile_64x64.sv"
    },
    {
      "name": "nhe_part"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nhe_top/settings.tcl",
    "sdc": [
      "constraints/nhe_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "lane_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
