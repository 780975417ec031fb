{
  "top": "cde_top",
  "files": [
    "rtl/cde_pkg.sv",
    "rtl/cde_clock_gate.sv",
    "rtl/cde_clock_mux.sv",
    "rtl/cde_compose.sv",
    "rtl/cde_compressor.sv",
    "rtl/cde_core_regs.sv",
    "rtl/cde_crc32.sv",
    "rtl/cde_desc_store.sv",
    "rtl/cde_epoch_seq.sv",
    "rtl/cde_fetch.sv",
    "rtl/cde_head.sv",
    "rtl/cde_head_ctrl.sv",
    "rtl/cde_lookup.sv",
    "rtl/cde_lookup_xbar.sv",
    "rtl/cde_pll.sv",
    "rtl/cde_pll_ctrl.sv",
    "rtl/cde_read_fifo.sv",
    "rtl/cde_read_merge.sv",
    "rtl/cde_reg_cdc.sv",
    "rtl/cde_reg_port.sv",
    "rtl/cde_reset_ctrl.sv",
    "rtl/cde_reset_sync.sv",
    "rtl/cde_skid_buffer.sv",
    "rtl/cde_slot_queue.sv",
    "rtl/cde_sram_128x64.sv",
    "rtl/cde_sram_2048x39.sv",
    "rtl/cde_sram_64x256.sv",
    "rtl/cde_stream_merge.sv",
    "rtl/cde_stream_out.sv",
    "rtl/cde_stream_stage.sv",
    "rtl/cde_sync.sv",
    "rtl/cde_table_bank.sv",
    "rtl/cde_tile_buffer.sv",
    "rtl/cde_tile_pipe.sv",
    "rtl/cde_top.sv",
    "rtl/cde_visibility.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ref",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_reg",
      "period_ns": 5,
      "target_ns": 5
    },
    {
      "port": "clk_test",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cde_tb",
    "files": [
      "model/cde_model.sv",
      "tb/cde_tb_memory.sv",
      "tb/cde_tb_sink.sv",
      "tb/cde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=table +seed=2",
      "+test=stalls +seed=3",
      "+test=static",
      "+test=reset_core +seed=5",
      "+test=reset_core +seed=12",
      "+test=reset_reg +seed=6",
      "+test=reset_both +seed=7",
      "+test=registers",
      "+test=formats +seed=9",
      "+test=one_head",
      "+test=commit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cde_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "cde_pll",
    "cde_head"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cde_top/setup.tcl",
    "sdc": [
      "flow/cde_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
