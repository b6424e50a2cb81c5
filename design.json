{
  "top": "gcdec",
  "files": [
    "rtl/gcdec_pkg.sv",
    "rtl/gcdec_cnu_pkg.sv",
    "rtl/gcdec_gf_pkg.sv",
    "rtl/gcdec_redecode_pkg.sv",
    "rtl/gcdec_vnu_pkg.sv",
    "rtl/gcdec.sv",
    "rtl/gcdec_clkrst.sv",
    "rtl/gcdec_clock_gate.sv",
    "rtl/gcdec_cnu.sv",
    "rtl/gcdec_cnu_decision.sv",
    "rtl/gcdec_csr.sv",
    "rtl/gcdec_cwbuf.sv",
    "rtl/gcdec_ecs.sv",
    "rtl/gcdec_gf_position.sv",
    "rtl/gcdec_h_rom.sv",
    "rtl/gcdec_ingest.sv",
    "rtl/gcdec_outer_ctrl.sv",
    "rtl/gcdec_output.sv",
    "rtl/gcdec_output_correct.sv",
    "rtl/gcdec_redecode.sv",
    "rtl/gcdec_redecode_chien.sv",
    "rtl/gcdec_redecode_powers.sv",
    "rtl/gcdec_reset_sync.sv",
    "rtl/gcdec_row_decoder.sv",
    "rtl/gcdec_sram_128x64.sv",
    "rtl/gcdec_sram_256x64.sv",
    "rtl/gcdec_sram_32x46.sv",
    "rtl/gcdec_vnu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gcdec_tb",
    "files": [
      "models/ICGx1_ASAP7_75t_R.sv",
      "models/fakeram_256x64.sv",
      "models/fakeram7_128x64.sv",
      "models/fakeram_32x46.sv",
      "tb/gcdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=outer",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2 +case=outer",
      "+test=backpressure +seed=3 +case=registers",
      "+test=uncorrectable +seed=2",
      "+test=framing",
      "+test=framing +seed=2",
      "+test=registers",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gcdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_cycles_per_codeword",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}