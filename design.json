{
  "top": "divot_me",
  "files": [
    "rtl/lib/divot_clock_gate.v",
    "rtl/lib/divot_sram_256x128.v",
    "rtl/lib/divot_sync.v",
    "rtl/lib/divot_sync_reset.v",
    "rtl/tile/divot_tile.v",
    "rtl/tile/tile_absdiff.v",
    "rtl/tile/tile_accumulate.v",
    "rtl/tile/tile_align.v",
    "rtl/tile/tile_banks.v",
    "rtl/tile/tile_compress.v",
    "rtl/tile/tile_delay.v",
    "rtl/tile/tile_landing.v",
    "rtl/tile/tile_min4.v",
    "rtl/tile/tile_rate.v",
    "rtl/tile/tile_read_address.v",
    "rtl/tile/tile_select.v",
    "rtl/me/divot_me.v",
    "rtl/me/divot_wincache.v",
    "rtl/me/me_ahb_slave.v",
    "rtl/me/me_broadcast.v",
    "rtl/me/me_input.v",
    "rtl/me/me_merge.v",
    "rtl/me/me_min4.v",
    "rtl/me/me_registers.v",
    "rtl/me/me_reset_copy.v",
    "rtl/me/me_result_queue.v",
    "rtl/me/me_through_stage.v",
    "rtl/me/wc_ar_channel.v",
    "rtl/me/wc_arbiter.v",
    "rtl/me/wc_fill.v",
    "rtl/me/wc_lane.v",
    "rtl/me/wc_pass_track.v",
    "rtl/me/wc_prefetch.v",
    "rtl/me/wc_scoreboard.v",
    "rtl/me/wc_slot_map.v",
    "rtl/me/wc_tag_queue.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "divot_tb",
    "files": [
      "tb/divot_model.sv",
      "tb/divot_bench_pkg.sv",
      "tb/divot_ahb_master.sv",
      "tb/divot_axi_slave.sv",
      "tb/divot_block_source.sv",
      "tb/divot_protocol_checks.sv",
      "tb/divot_result_sink.sv",
      "tb/divot_rowdone_source.sv",
      "tb/divot_through_bus.sv",
      "tb/divot_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=lists",
      "+test=rowdone",
      "+test=backpressure",
      "+test=through_bus",
      "+test=ahb",
      "+test=resets",
      "+test=reset_min",
      "+test=tall",
      "+test=resize",
      "+test=refetch"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/divot_model.sv",
  "macros": [
    "fakeram_256x128",
    "divot_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/me.mk",
    "sdc": [
      "constraints/divot_me_func.sdc",
      "constraints/divot_me_shift.sdc"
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
