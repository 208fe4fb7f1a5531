{
  "top": "ammanford_bpc",
  "files": [
    "rtl/bpc_pkg.sv",
    "rtl/ammanford_bpc.sv",
    "rtl/bpc_alloc.sv",
    "rtl/bpc_alloc_compare.sv",
    "rtl/bpc_clock_gate.sv",
    "rtl/bpc_clock_mux.sv",
    "rtl/bpc_coef_memory.sv",
    "rtl/bpc_core.sv",
    "rtl/bpc_dispatch.sv",
    "rtl/bpc_framer.sv",
    "rtl/bpc_in_if.sv",
    "rtl/bpc_interleave.sv",
    "rtl/bpc_lane.sv",
    "rtl/bpc_lane_coder.sv",
    "rtl/bpc_lane_nodes.sv",
    "rtl/bpc_lane_packer.sv",
    "rtl/bpc_lane_reader.sv",
    "rtl/bpc_lane_records.sv",
    "rtl/bpc_lane_reduce.sv",
    "rtl/bpc_out_if.sv",
    "rtl/bpc_reset_sync.sv",
    "rtl/bpc_scan_out.sv",
    "rtl/bpc_sram_1p256x48.sv",
    "rtl/bpc_sram_1p512x64.sv",
    "rtl/bpc_sram_2p512x32.sv",
    "rtl/bpc_station.sv",
    "rtl/bpc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.503,
      "target_ns": 8.503
    },
    {
      "port": "in_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ammanford_bpc_tb",
    "files": [
      "tb/ammanford_bpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=data_edges +gaps +seed=2",
      "+test=config +toggle +seed=3",
      "+test=smooth +next=slopes",
      "+test=framing +seed=5",
      "+test=reset_mid +seed=6",
      "+test=reset_phases +seed=7",
      "+test=ready_toggle +case=short +seed=8 +next=heavy",
      "+test=valid_gaps +case=smooth +seed=9",
      "+test=valid_gaps +case=config +toggle +seed=10",
      "+test=ready_toggle +case=data_edges +gaps +seed=11",
      "+test=reset_phases +toggle +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/design.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
