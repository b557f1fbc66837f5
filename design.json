{
  "top": "octa_chip",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/async_fifo.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/reset_seq.sv",
    "rtl/link_rx.sv",
    "rtl/control_ring.sv",
    "rtl/mem_bist.sv",
    "rtl/repeat_buffer.sv",
    "rtl/lag_correlator.sv",
    "rtl/subpixel_fit.sv",
    "rtl/decorr_lane.sv",
    "rtl/map_accum.sv",
    "rtl/pass_ctrl.sv",
    "rtl/octa_core.sv",
    "rtl/octa_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.503,
      "target_ns": 8.503
    },
    {
      "port": "link_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "octa_tb",
    "files": [
      "model/octa_model_pkg.sv",
      "tb/octa_tb_pkg.sv",
      "tb/octa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=registration",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=reset_phase",
      "+test=link",
      "+test=link +seed=3",
      "+test=ring",
      "+test=bist",
      "+test=bist_restart",
      "+test=bist_fault +fault_sram=u_map_lo +fault_address=77 +fault_bit=17 +fault_value=0",
      "+test=noise_floor"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/octa_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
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
