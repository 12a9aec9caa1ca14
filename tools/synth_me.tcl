# The top's port budgets count from the mean clock arrival, which leaves its
# ports no tree to pay for. The estimate took a 174 ps tree off every port
# path and, finding the clock out of reach by 114 ps, relaxed all of it.
# The tile keeps the common script unchanged, since any change of its text
# draws the tile's cells anew.
set_layout_estimate -figures {latency 0}

source [file join [file dirname [info script]] synth.tcl]
