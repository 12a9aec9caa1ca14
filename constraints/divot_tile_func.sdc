# times in ps, capacitance in fF

# core clock
set period 709
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# scan_en is held low in functional operation, so the scan muxes and the clock
# gates' test enable pass the functional paths only
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so it takes 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

# cur_ and fill_ leave registers in the middle of the spine and fan out to all
# eight tiles, up to about 230 um away, so the spine keeps half the period
set broadcast [get_ports {cur_* fill_valid fill_row* fill_pair* fill_data*}]
set_input_delay {*}$spine -max [expr {0.50 * $period}] $broadcast
set_input_delay {*}$spine -min 0 $broadcast

# cfg_ and rst_n come from registers of the spine, static or synchronized
set settings [get_ports {cfg_* rst_n}]
set_input_delay {*}$spine -max [expr {0.50 * $period}] $settings
set_input_delay {*}$spine -min 0 $settings

# best_ and fill_credit end at the merge and credit registers in the spine,
# which take 45% of the period for the wire from the tile's edge
set results [get_ports {best_* fill_credit*}]
set_output_delay {*}$spine -max [expr {0.45 * $period}] $results
set_output_delay {*}$spine -min 0 $results

# scan
set_input_delay {*}$spine -max [expr {0.40 * $period}] [get_ports {scan_in* scan_en}]
set_input_delay {*}$spine -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$spine -max [expr {0.40 * $period}] [get_ports scan_out*]
set_output_delay {*}$spine -min 0 [get_ports scan_out*]
