{
  "top": "utx_chan",
  "files": [
    "rtl/utx_pkg.sv",
    "rtl/utx_rrc_pkg.sv",
    "rtl/utx_sine_pkg.sv",
    "rtl/utx_sram_1p256x64.sv",
    "rtl/utx_sram_1p64x64.sv",
    "rtl/utx_chan_regs.sv",
    "rtl/utx_chan_timing.sv",
    "rtl/utx_mapper.sv",
    "rtl/utx_frame_buffers.sv",
    "rtl/utx_spreader.sv",
    "rtl/utx_chan_bist.sv",
    "rtl/utx_preeq.sv",
    "rtl/utx_rrc_interp.sv",
    "rtl/utx_cic5.sv",
    "rtl/utx_nco.sv",
    "rtl/utx_chan_dsp.sv",
    "rtl/utx_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.512,
      "target_ns": 7.512
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "utx_tb",
    "files": [
      "rtl/utx_sync2.sv",
      "rtl/utx_reset_sync.sv",
      "rtl/utx_clock_gate.sv",
      "rtl/utx_clocks.sv",
      "rtl/utx_sram_2p256x32.sv",
      "rtl/utx_burst_queue.sv",
      "rtl/utx_ingress.sv",
      "rtl/utx_scheduler.sv",
      "rtl/utx_regs.sv",
      "rtl/utx_sample_path.sv",
      "rtl/utx_dac_fifo.sv",
      "rtl/utx_mbist.sv",
      "rtl/utx_top.sv",
      "tb/utx_tb_axil_master.sv",
      "tb/utx_tb_stream_driver.sv",
      "tb/utx_tb_dac_monitor.sv",
      "tb/utx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=ranging+offset",
      "+test=late+underrun",
      "+test=frames",
      "+test=unfinished+overflow",
      "+test=framing",
      "+test=commit",
      "+test=rates",
      "+test=resets +seed=1",
      "+test=ports +seed=2",
      "+test=bist",
      "+test=resets+fraction+grid+boundary +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/utx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/utx_chan/config.mk",
    "sdc": [
      "constraints/utx_chan.sdc"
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