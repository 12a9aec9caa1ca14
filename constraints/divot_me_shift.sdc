# times in ps, capacitance in fF

# both clocks at the shift rate
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 21 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# mode
# scan_en is held high in shift, so every scan flip-flop loads its scan input,
# the clock gates stay open and the reset synchronizers' outputs stay inactive
set_case_analysis 1 [get_ports scan_en]

# clock crossings
# the two chains of each clock never meet, and the functional crossings keep
# the bound of the functional mode: one core period without clock latency,
# no hold check across
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 709
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 709
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asynchronous and enters the reset synchronizers of both domains
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 709
set_false_path -hold -from [get_ports rst_n]
# it also gates m_axi_arvalid directly, an output that takes the shift
# period's budget in this mode like every other port
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_ports m_axi_arvalid] $period

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so it takes 10% each way; the test lets
# the file also serve a top timed on the tiles' own views, without the SRAM
set sram [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram]} {
    set_timing_derate -early 0.90 -cell_delay $sram
    set_timing_derate -late 1.10 -cell_delay $sram
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# every port takes 40% of the shift period outside; the AHB-Lite port,
# hresetn and chain 16 belong to hclk, the rest to clk
set scan_inputs scan_en
set scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat cb_* recon_in_* res_ready m_axi_* rowdone_* $scan_inputs] -filter "direction == input"]
set core_outputs [get_ports [concat cb_ready recon_out_* res_* m_axi_* rowdone_ready $scan_outputs] -filter "direction == output"]
set fabric_inputs [get_ports {ahb_* hresetn scan_in[16]} -filter "direction == input"]
set fabric_outputs [get_ports {ahb_* scan_out[16]} -filter "direction == output"]

set_input_delay {*}$core -max [expr {0.40 * $period}] $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max [expr {0.40 * $period}] $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max [expr {0.40 * $period}] $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max [expr {0.40 * $period}] $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
