--timescale 1ps/1ps
rtl/lib/divot_sync.v
rtl/lib/divot_sync_reset.v
rtl/lib/divot_clock_gate.v
tb/cells/ICGx1_ASAP7_75t_R.v
rtl/me/me_reset_copy.v
rtl/me/me_input.v
rtl/me/me_broadcast.v
rtl/me/me_merge.v
rtl/me/me_min4.v
rtl/me/me_result_queue.v
rtl/me/me_through_stage.v
rtl/me/me_ahb_slave.v
rtl/me/me_registers.v
rtl/me/divot_me.v
tests/unit/spine/path_tile.sv
tests/unit/spine/path_cache.sv
tests/unit/spine/spine_path_tb.sv
