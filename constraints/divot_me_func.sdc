# times in ps, capacitance in fF

# revision A, or B for the ECO's port budgets (DIVOT_REVISION=B)
set revision A
if {[info exists ::env(DIVOT_REVISION)]} {
    set revision $::env(DIVOT_REVISION)
}

# core and fabric clocks
set core_period 709
set fabric_period 2500
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 21 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# mode
# scan_en is held low in functional operation, so the scan muxes, the clock
# gates' test enable and the reset synchronizers' shift override are inactive
set_case_analysis 0 [get_ports scan_en]

# clock crossings
# clk and hclk are asynchronous, and every crossing passes a two-flop
# synchronizer or the request/acknowledge handshake with held data; each
# direction is bounded to one core period, so that the held data settle
# before the synchronized request is seen, and hold is not checked across
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asynchronous and enters the reset synchronizers of both domains;
# the bound keeps its wire within one core period, hold has no meaning there
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]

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

proc budget {clock period share inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max [expr {$share * $period}] $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max [expr {$share * $period}] $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# current block, west
budget $core $core_period 0.40 [get_ports cb_* -filter "direction == input"] [get_ports cb_ready]

# through-bus, west in and east out
budget $core $core_period 0.45 [get_ports recon_in_*] [get_ports recon_out_*]

# results, east; revision B gives the outputs half the period, and res_ready
# keeps its share in both
set share [expr {$revision eq "B" ? 0.50 : 0.38}]
budget $core $core_period 0.38 [get_ports res_ready] {}
budget $core $core_period $share {} [get_ports res_* -filter "direction == output"]

# memory port, north in revision A and middle of the east edge in revision B
set share [expr {$revision eq "B" ? 0.52 : 0.40}]
budget $core $core_period $share [get_ports m_axi_* -filter "direction == input"] \
    [get_ports m_axi_* -filter "direction == output"]

# row-done messages, south
budget $core $core_period 0.45 [get_ports rowdone_* -filter "direction == input"] [get_ports rowdone_ready]

# AHB-Lite, south; hresetn is asserted asynchronously and released
# synchronously to hclk. Its input delay applies to both edges, but only the
# release must meet it: at a fall the slave passes no request whose flip-flops
# may have seen the pin differently (specification, Register block and clock
# crossing)
budget $fabric $fabric_period 0.50 [get_ports {ahb_* hresetn} -filter "direction == input"] \
    [get_ports ahb_* -filter "direction == output"]

# scan, south: chain 16 runs in hclk, the others in clk
set scan_inputs scan_en
set scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
budget $core $core_period 0.40 [get_ports $scan_inputs] [get_ports $scan_outputs]
budget $fabric $fabric_period 0.40 [get_ports {scan_in[16]}] [get_ports {scan_out[16]}]

# With scan_en at 0 no scan flip-flop loads its scan input, and the tester
# reads scan_out only in shift, where the shift constraints time both at
# 10 ns. The tile's timing view still carries its scan_in arcs, so setup is
# cut from the scan inputs and to the scan outputs, and hold stays checked.
# The equivalence runs of both levels hold scan_en at 0 and prove every
# register equal to the RTL, in which no register loads scan_in.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
