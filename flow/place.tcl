source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $result_dir/3_1_scan.odb
read_sdc $constraint_dir/rdc_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
aim_at_signoff

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# The scan placement is the start, so the chains stitched on it stay short.
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# DESIGN RULES
# scan_en reaches every scan flop and is buffered here like any other net;
# set_case_analysis would otherwise leave it whole.
repair_design -case_ports
detailed_placement

# SETUP
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $result_dir/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $result_dir/3_place_paths.rpt
report_failing_endpoints $result_dir/3_place_failing.tsv

write_db $result_dir/3_place.odb
write_def $result_dir/3_place.def
write_verilog $result_dir/3_place.v
