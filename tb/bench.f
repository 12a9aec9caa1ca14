+incdir+tests/cases
tb/cells/ICGx1_ASAP7_75t_R.v
rtl/lib/divot_clock_gate.v
rtl/lib/divot_sram_256x128.v
rtl/lib/divot_sync.v
rtl/lib/divot_sync_reset.v
rtl/tile/divot_tile.v
rtl/tile/tile_absdiff.v
rtl/tile/tile_accumulate.v
rtl/tile/tile_align.v
rtl/tile/tile_banks.v
rtl/tile/tile_compress.v
rtl/tile/tile_delay.v
rtl/tile/tile_landing.v
rtl/tile/tile_min4.v
rtl/tile/tile_rate.v
rtl/tile/tile_read_address.v
rtl/tile/tile_select.v
rtl/me/divot_me.v
rtl/me/divot_wincache.v
rtl/me/me_ahb_slave.v
rtl/me/me_broadcast.v
rtl/me/me_input.v
rtl/me/me_merge.v
rtl/me/me_min4.v
rtl/me/me_registers.v
rtl/me/me_reset_copy.v
rtl/me/me_result_queue.v
rtl/me/me_through_stage.v
rtl/me/wc_ar_channel.v
rtl/me/wc_arbiter.v
rtl/me/wc_fill.v
rtl/me/wc_lane.v
rtl/me/wc_pass_track.v
rtl/me/wc_prefetch.v
rtl/me/wc_scoreboard.v
rtl/me/wc_slot_map.v
rtl/me/wc_tag_queue.v
tb/divot_model.sv
tb/divot_bench_pkg.sv
tb/divot_block_source.sv
tb/divot_result_sink.sv
tb/divot_axi_slave.sv
tb/divot_rowdone_source.sv
tb/divot_ahb_master.sv
tb/divot_through_bus.sv
tb/divot_protocol_checks.sv
tb/divot_tb.sv
