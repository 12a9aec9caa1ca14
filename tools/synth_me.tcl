# The top's port budgets count from the mean clock arrival, which leaves its
# ports no tree to pay for. The estimate took a 174 ps tree off every port
# path and, finding the clock out of reach by 114 ps, relaxed all of it.
# The tile keeps the common script unchanged, since any change of its text
# draws the tile's cells anew.
set_layout_estimate -figures {latency 0}

# Rev B gives the memory port's inputs 52% of the core period against rev A's
# 40%, and its ECO may only size and buffer, so the inputs' cones are mapped
# against the rev B budget here. With rev A's, m_axi_arready met six gates
# before the read address channel's count registers, 39 ps short at the rev B
# stage. The common script reads the constraints and synthesizes at once, so
# the budget comes in just before synthesis.
rename synthesize synthesize_as_constrained
proc synthesize {args} {
    set_input_delay -clock clk -max [expr {0.52 * 709}] [get_ports m_axi_* -filter "direction == input"]
    uplevel 1 [list synthesize_as_constrained {*}$args]
}

source [file join [file dirname [info script]] synth.tcl]
