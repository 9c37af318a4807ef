{
  "top": "redbox",
  "files": [
    "rtl/age_timer.v",
    "rtl/async_fifo.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/config_parser.v",
    "rtl/config_registers.v",
    "rtl/config_reply.v",
    "rtl/config_unit.v",
    "rtl/copy_engine.v",
    "rtl/crc32_dibit.v",
    "rtl/crc32_nibble.v",
    "rtl/egress_scheduler.v",
    "rtl/engine.v",
    "rtl/engine_aging.v",
    "rtl/engine_arbiter.v",
    "rtl/engine_compare.v",
    "rtl/engine_hash.v",
    "rtl/engine_request.v",
    "rtl/link_in_manager.v",
    "rtl/link_out_reader.v",
    "rtl/mii_rx.v",
    "rtl/mii_tx.v",
    "rtl/port_c.v",
    "rtl/port_c_parser.v",
    "rtl/port_c_watchdog.v",
    "rtl/port_watchdog.v",
    "rtl/redbox_clocks.v",
    "rtl/reset_sync.v",
    "rtl/ring_buffer_manager.v",
    "rtl/ring_parser.v",
    "rtl/ring_port.v",
    "rtl/ring_read_arbiter.v",
    "rtl/ring_requester.v",
    "rtl/rmii_rx.v",
    "rtl/rmii_tx.v",
    "rtl/sram_1p_512x32.v",
    "rtl/sram_1p_512x64.v",
    "rtl/sram_2p_512x32.v",
    "rtl/stat_counter.v",
    "rtl/sync_2ff.v",
    "rtl/redbox_core.v",
    "rtl/redbox.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "mii_a_rx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "mii_a_tx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "mii_b_rx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "mii_b_tx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "rmii_c_ref_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "redbox_tb",
    "files": [
      "tb/redbox_tb_pkg.sv",
      "tb/redbox_tb_io.sv",
      "tb/redbox_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=hsr_traffic",
      "+test=prp_traffic",
      "+test=twins",
      "+test=bucket_collision",
      "+test=cut_through_error",
      "+test=registers",
      "+test=resets",
      "+test=clock_stop",
      "+test=workload",
      "+test=workload_prp",
      "+test=aging",
      "+test=review_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/redbox_tb_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_ms",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "HSR: Ethernet Redundancy Protocol for Critical Applications"
    ]
  }
}
