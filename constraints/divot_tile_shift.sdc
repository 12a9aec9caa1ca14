# times in ps, capacitance in fF

# core clock at the shift rate
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# scan_en is held high in shift, so every scan flip-flop loads its scan input
# and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]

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
set tester [at_mean_arrival clk]

# every port takes 40% of the shift period outside, as at the top
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max [expr {0.40 * $period}] $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max [expr {0.40 * $period}] [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
