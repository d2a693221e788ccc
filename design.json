{
  "top": "bcp",
  "files": [
    "rtl/bcp.sv",
    "rtl/bcp_agu.sv",
    "rtl/bcp_ahb.sv",
    "rtl/bcp_bmu.sv",
    "rtl/bcp_bmu_encoder.sv",
    "rtl/bcp_bmu_fifo.sv",
    "rtl/bcp_bmu_interleaver.sv",
    "rtl/bcp_bmu_merge.sv",
    "rtl/bcp_bmu_packer.sv",
    "rtl/bcp_bmu_scrambler.sv",
    "rtl/bcp_cfg.sv",
    "rtl/bcp_clock_gate.sv",
    "rtl/bcp_lane.sv",
    "rtl/bcp_pm_file.sv",
    "rtl/bcp_reset_sync.sv",
    "rtl/bcp_sram_config.sv",
    "rtl/bcp_sram_sample.sv",
    "rtl/bcp_sram_survivor.sv",
    "rtl/bcp_sram_twiddle.sv",
    "rtl/bcp_stream_in.sv",
    "rtl/bcp_stream_out.sv",
    "rtl/bcp_sync.sv",
    "rtl/bcp_traceback.sv",
    "rtl/bcp_xbar_rd.sv",
    "rtl/bcp_xbar_wr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bcp_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/models/fakeram7_64x256.v",
      "tb/bcp_tb_pkg.sv",
      "tb/bcp_tb.sv"
    ],
    "inc": [],
    "defines": [
      "BCP_TB_MACRO_WATCH"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=fft_small +seed=2",
      "+test=fullscale +seed=3",
      "+test=bmu +seed=4",
      "+test=stream +seed=5",
      "+test=ahb_errors +seed=6",
      "+test=core_reset +seed=7",
      "+test=hclk_reset +seed=8",
      "+test=crossing_reset +seed=9 +hclk_ns=2.5031",
      "+test=config_collision +seed=10 +hclk_ns=2.4987"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bcp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Novel Reconfigurable Coprocessor for Communication Systems"
    ]
  }
}
