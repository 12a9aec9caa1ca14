# sourced by the top's routing stage after the routed repairs. scan_en is
# under case analysis in both modes, so those repairs leave its tree alone;
# it is freed for one round that repairs slew with 10% in hand, with its
# setup cut as the layout's constraints cut it, then held again.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_routed_timing -rounds 1 -skip_hold -hold_margin $hold_margin -design_args {-slew_margin 10} \
    -extract_args [list -ext_model_file $rcx_rules]
set_case_analysis 0 [get_ports scan_en]
puts "router markers left after the scan enable's repair: [finish_route]"
