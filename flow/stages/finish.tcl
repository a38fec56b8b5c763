source [file join $::env(FLOW_DIR) settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $result_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $constraint_dir/rdc_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
aim_at_signoff

# FILL
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# FINAL VIEWS
# Written ahead of extraction, which drops the router's patches.
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog $result_dir/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# PORT HOLD AS SIGN-OFF
if {[info exists port_hold_signoff]} {
  source [file join [file dirname [info script]] port_hold.tcl]
  hold_inputs_as_signoff $port_hold_signoff {slow fast}
  report_port_hold $result_dir/6_final_port_hold.tsv
}

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $result_dir/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $result_dir/6_final_hold.rpt
detailed_route -check_only -output_drc $result_dir/6_final_drc.rpt
