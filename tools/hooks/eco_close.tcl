# sourced by the top's ECO stage after its edits: places the new cells,
# routes the changed nets to the end and mends the markers left
set result [follow_edits -detailed -extract_args [list -ext_model_file $rcx_rules]]
puts "after the edits: $result"
global_route -end_incremental
set markers [finish_route]
set output [open $reports/eco_route.rpt w]
puts $output "router violations after the edits: [dict get $result violations]"
puts $output "router markers left after the edits: $markers"
close $output
