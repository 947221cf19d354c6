{
  "top": "khamsin_vtx",
  "files": [
    "rtl/vtx_pkg.sv",
    "rtl/vtx_sram_512x32.sv",
    "rtl/vtx_sram_512x16.sv",
    "rtl/vtx_clock_gate.sv",
    "rtl/vtx_clock_mux.sv",
    "rtl/vtx_select_latch.sv",
    "rtl/vtx_sync.sv",
    "rtl/vtx_reset_sync.sv",
    "rtl/vtx_occ.sv",
    "rtl/vtx_pkt_pipe.sv",
    "rtl/vtx_cpu_if.sv",
    "rtl/vtx_regfile.sv",
    "rtl/vtx_rx.sv",
    "rtl/vtx_ptr_interp.sv",
    "rtl/vtx_ptr_gen.sv",
    "rtl/vtx_add_timing.sv",
    "rtl/vtx_add_queue.sv",
    "rtl/khamsin_vtx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pkt_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pkt_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "khamsin_vtx_tb",
    "files": [
      "tb/vtx_model_pkg.sv",
      "tb/vtx_port_gen.sv",
      "tb/vtx_model.sv",
      "tb/khamsin_vtx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pointer_events",
      "+test=connections",
      "+test=size_change",
      "+test=bursts",
      "+test=registers",
      "+test=first_pointer",
      "+test=realign",
      "+test=recentre",
      "+test=scan_handover",
      "+test=full_store"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vtx_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/khamsin_vtx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_add_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Synchronization of Digital Telecommunications Networks (Bregni), sections 2.5.3 to 2.5.8 and 3.4"
    ]
  }
}
