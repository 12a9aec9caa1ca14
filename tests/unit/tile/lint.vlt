`verilator_config
// the clock gate cell's own model holds a latch
lint_off -rule LATCH -file "*tb/cells/ICGx1_ASAP7_75t_R.v"
