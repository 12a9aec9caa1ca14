--timescale 1ps/1ps
rtl/lib/divot_sync.v
rtl/lib/divot_sync_reset.v
rtl/lib/divot_clock_gate.v
rtl/me/me_reset_copy.v
tb/cells/ICGx1_ASAP7_75t_R.v
rtl/me/me_ahb_slave.v
rtl/me/me_registers.v
rtl/me/me_through_stage.v
tests/unit/spine/spine_unit_tb.sv
