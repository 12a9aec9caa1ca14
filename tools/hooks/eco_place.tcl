# sourced by the rev B ECO after its edits: places the moved cells and routes
# the changed nets globally within the session that eco_open.tcl opened
set result [follow_edits]
puts "after the pin move: $result"
