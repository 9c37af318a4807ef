{
  "top": "redbox",
  "files": [
    "build/eco/rtl/age_timer.v",
    "build/eco/rtl/async_fifo.v",
    "build/eco/rtl/clock_gate.v",
    "build/eco/rtl/clock_mux.v",
    "build/eco/rtl/config_parser.v",
    "build/eco/rtl/config_registers.v",
    "build/eco/rtl/config_reply.v",
    "build/eco/rtl/config_unit.v",
    "build/eco/rtl/copy_engine.v",
    "build/eco/rtl/crc32_byte.v",
    "build/eco/rtl/crc32_dibit.v",
    "build/eco/rtl/crc32_nibble.v",
    "build/eco/rtl/egress_scheduler.v",
    "build/eco/rtl/engine.v",
    "build/eco/rtl/engine_aging.v",
    "build/eco/rtl/engine_arbiter.v",
    "build/eco/rtl/engine_compare.v",
    "build/eco/rtl/engine_hash.v",
    "build/eco/rtl/engine_request.v",
    "build/eco/rtl/link_in_manager.v",
    "build/eco/rtl/link_out_reader.v",
    "build/eco/rtl/mii_rx.v",
    "build/eco/rtl/mii_tx.v",
    "build/eco/rtl/port_c.v",
    "build/eco/rtl/port_c_parser.v",
    "build/eco/rtl/port_c_watchdog.v",
    "build/eco/rtl/port_watchdog.v",
    "build/eco/rtl/redbox_clocks.v",
    "build/eco/rtl/reset_sync.v",
    "build/eco/rtl/ring_buffer_manager.v",
    "build/eco/rtl/ring_parser.v",
    "build/eco/rtl/ring_port.v",
    "build/eco/rtl/ring_read_arbiter.v",
    "build/eco/rtl/ring_requester.v",
    "build/eco/rtl/rmii_rx.v",
    "build/eco/rtl/rmii_tx.v",
    "build/eco/rtl/sram_1p_512x32.v",
    "build/eco/rtl/sram_1p_512x64.v",
    "build/eco/rtl/sram_2p_512x32.v",
    "build/eco/rtl/stat_counter.v",
    "build/eco/rtl/sync_2ff.v",
    "build/eco/rtl/redbox_core.v",
    "build/eco/rtl/redbox.v"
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
      "build/eco/tb/redbox_tb_pkg.sv",
      "build/eco/tb/redbox_tb_io.sv",
      "build/eco/tb/redbox_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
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
  "model": "build/eco/tb/redbox_tb_pkg.sv",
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
