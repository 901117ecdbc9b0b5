{
  "top": "llr",
  "files": [
    "rtl/llr_sync.sv",
    "rtl/llr_clock_gate.sv",
    "rtl/llr_clock_mux.sv",
    "rtl/llr_sram_256x128.sv",
    "rtl/llr_regfile_128x64.sv",
    "rtl/llr_crc32_512.sv",
    "rtl/llr_clocks.sv",
    "rtl/llr_tx_ingress.sv",
    "rtl/llr_tx_credit.sv",
    "rtl/llr_tx_launch.sv",
    "rtl/llr_tx_egress.sv",
    "rtl/llr_replay_buffer.sv",
    "rtl/llr_os_tx.sv",
    "rtl/llr_os_rx.sv",
    "rtl/llr_rx_check.sv",
    "rtl/llr_rx_queue.sv",
    "rtl/llr_rx_memory.sv",
    "rtl/llr_rx_egress.sv",
    "rtl/llr_stats.sv",
    "rtl/llr_regs.sv",
    "rtl/llr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llr_tb",
    "files": [
      "tb/llr_tb_pkg.sv",
      "tb/llr_partner.sv",
      "tb/llr_router.sv",
      "tb/llr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loop300",
      "+test=ordered_sets +then=replay_timer",
      "+test=nak_sweep +then=nak_stall",
      "+test=queue_full +then=short_timeout",
      "+test=bad_frames +then=nak_repeat_short",
      "+test=resets",
      "+test=reinit +then=epoch_reset",
      "+test=backpressure +then=nak_wait_end",
      "+test=bypass",
      "+test=registers +then=scan_mode",
      "+test=starved_idle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/llr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_beat_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CXL.mem Performance Implications"
    ]
  }
}