{
  "top": "nhe_part",
  "files": [
    "rtl/nhe_pkg.sv",
    "rtl/nhe_sync.sv",
    "rtl/nhe_reset_sync.sv",
    "rtl/nhe_reset_and.sv",
    "rtl/nhe_clock_gate.sv",
    "rtl/nhe_test_clock_mux.sv",
    "rtl/nhe_clock_switch.sv",
    "rtl/nhe_sram_128x64.sv",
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
    "rtl/nhe_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_ch",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "clk_bd",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_ch_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nhe_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/nhe_sram_64x64.sv",
      "rtl/nhe_async_fifo.sv",
      "rtl/nhe_island.sv",
      "rtl/nhe_stream_pipe.sv",
      "rtl/nhe_sum.sv",
      "rtl/nhe_axi_lite.sv",
      "rtl/nhe_job_ctl.sv",
      "rtl/nhe_top.sv",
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nhe_part/settings.tcl",
    "sdc": [
      "constraints/nhe_part_flow.sdc"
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
