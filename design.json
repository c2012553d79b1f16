{
  "top": "mpa_top",
  "files": [
    "rtl/pkg/mpa_pkg.sv",
    "rtl/slice/mpa_crc32c_pkg.sv",
    "rtl/slice/mpa_slice_pkg.sv",
    "rtl/common/mpa_clock_gate.sv",
    "rtl/common/mpa_sync_2ff.sv",
    "rtl/common/mpa_reset_sync.sv",
    "rtl/common/mpa_reset_select.sv",
    "rtl/common/mpa_lock_gate.sv",
    "rtl/common/mpa_reset_stage.sv",
    "rtl/common/mpa_sram_64x256.sv",
    "rtl/common/mpa_sram_256x64.sv",
    "rtl/common/mpa_sram_256x128.sv",
    "rtl/slice/mpa_crc32c_multiply.sv",
    "rtl/slice/mpa_crc32c_step.sv",
    "rtl/slice/mpa_crc32c_fold.sv",
    "rtl/slice/mpa_crc_engine.sv",
    "rtl/slice/mpa_token_queue.sv",
    "rtl/slice/mpa_ingress_buffer.sv",
    "rtl/slice/mpa_serialiser.sv",
    "rtl/slice/mpa_context_lookup.sv",
    "rtl/slice/mpa_marker_locator.sv",
    "rtl/slice/mpa_marker_strip.sv",
    "rtl/slice/mpa_fpdu_delineator.sv",
    "rtl/slice/mpa_hole_list_manager.sv",
    "rtl/slice/mpa_state_writeback.sv",
    "rtl/slice/mpa_packer.sv",
    "rtl/slice/mpa_event_port.sv",
    "rtl/slice/mpa_register_port.sv",
    "rtl/slice/mpa_slice.sv",
    "rtl/top/mpa_fifo.sv",
    "rtl/top/mpa_round_robin.sv",
    "rtl/top/mpa_ingress_port.sv",
    "rtl/top/mpa_ingress_station.sv",
    "rtl/top/mpa_egress_station.sv",
    "rtl/top/mpa_egress_port.sv",
    "rtl/top/mpa_event_merge.sv",
    "rtl/top/mpa_cross_source.sv",
    "rtl/top/mpa_cross_dest.sv",
    "rtl/top/mpa_ahb_slave.sv",
    "rtl/top/mpa_core_regs.sv",
    "rtl/top/mpa_reg_block.sv",
    "rtl/top/mpa_pll_ctrl.sv",
    "rtl/top/mpa_reset_gen.sv",
    "rtl/pll/core_pll.sv",
    "rtl/top/mpa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "fabric_clk",
      "period_ns": 2,
      "target_ns": 2
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mpa_top_tb",
    "files": [
      "tb/mpa_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=latency",
      "+test=ooo",
      "+test=markers",
      "+test=small",
      "+test=errors",
      "+test=backpressure",
      "+test=regs",
      "+test=resets",
      "+test=pll"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ref/mpa_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_256x128",
    "core_pll",
    "mpa_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mpa_top/config.mk",
    "sdc": [
      "flow/mpa_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
