# sourced by the rev B ECO once its edits are routed: rounds of repair on
# extracted wires under the same limits as the repair before routing
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rcx_rules] \
    -repair_args {-skip_remap -skip_last_gasp} -hold_args {-skip_last_gasp}
set markers [finish_route]
set output [open $reports/eco_routed.rpt w]
puts $output "router markers left after the routed repair: $markers"
close $output
