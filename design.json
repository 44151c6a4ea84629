{
  "top": "exu",
  "files": [
    "rtl/exu_pkg.sv",
    "rtl/exu_sram_512x32.sv",
    "rtl/exu_sram_512x64.sv",
    "rtl/exu_clock_gate.sv",
    "rtl/exu_sync.sv",
    "rtl/exu_reset_sync.sv",
    "rtl/exu_alu.sv",
    "rtl/exu_operand_mux.sv",
    "rtl/exu_regfile.sv",
    "rtl/exu_bypass.sv",
    "rtl/exu_decode.sv",
    "rtl/exu_mac_slot.sv",
    "rtl/exu_ls_slot.sv",
    "rtl/exu_fetch.sv",
    "rtl/exu_imem.sv",
    "rtl/exu_dmem.sv",
    "rtl/exu_axi_slave.sv",
    "rtl/exu_stream_in.sv",
    "rtl/exu_stream_out.sv",
    "rtl/exu_ring.sv",
    "rtl/exu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "exu_tb",
    "files": [
      "build/bench_src/tb/exu_isa_pkg.sv",
      "build/bench_src/tb/exu_model_pkg.sv",
      "build/bench_src/tb/exu_tb.sv"
    ],
    "inc": [
      "build/bench_src/tb"
    ],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=latency +seed=1",
      "+test=conflicts +seed=2 +then=a1_round +then_seed=13",
      "+test=alu +seed=3",
      "+test=branch +seed=4 +then=a1_flags +then_seed=14",
      "+test=loops +seed=5",
      "+test=axi +seed=6",
      "+test=streams +seed=7",
      "+test=ring +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_ring +seed=10 +then=a2_status +then_seed=15",
      "+test=reset_both +seed=11",
      "+test=workload +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/bench_src/tb/exu_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
