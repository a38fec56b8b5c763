source [file join $::env(FLOW_DIR) settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $result_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc -mode func $constraint_dir/rdc_func.sdc
set_propagated_clock [all_clocks]
read_sdc -mode shift $constraint_dir/rdc_shift.sdc
# A mode is timed only in scenes of its own, so shift gets one per corner.
dict for {corner files} $corner_libraries {
  define_scene shift_$corner -mode shift -liberty $files
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
aim_at_signoff

# PORT HOLD MARGIN
if {[info exists port_hold_margin]} {
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_margin}] [get_ports $port_hold_inputs]
}

# GLOBAL ROUTE
# The route must end without overflow, so congestion stops the stage here
# rather than in detailed routing.
global_route -congestion_report_file $result_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# PORT HOLD AS SIGN-OFF
if {[info exists port_hold_signoff]} {
  source [file join [file dirname [info script]] port_hold.tcl]
  hold_inputs_as_signoff $port_hold_signoff {slow fast}
}

report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin

# The scan inputs are constant in functional mode, so hold from them into the
# chains, and the slew of the long nets from the scan port buffers, are
# repaired under the shift constraints. So is setup from the reset ports,
# which reach every register through the synchronizer bypass in shift.
set_mode shift
if {[info exists port_hold_shift]} {
  source [file join [file dirname [info script]] port_hold.tcl]
  hold_inputs_as_signoff $port_hold_shift {shift_slow shift_fast}
}
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -case_ports -slew_margin $slew_margin
set_mode func

# The shift-mode hold cells load the scan inputs of the flops, so slew is
# repaired once more behind them.
repair_design -case_ports -slew_margin $slew_margin

# SCAN ENABLE TREE
# scan_en is held by case analysis in both modes, so no repair above sees the
# slew of its tree. The case is lifted for one slew repair and then restored.
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF carries no antenna rules and the library has no
# diode, so the check is run to show that nothing is left for repair.
check_antennas -report_file $result_dir/5_1_antenna.rpt

write_db $result_dir/5_1_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $result_dir/5_route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# The formatter port paths into the gated relock registers read worse on
# extracted wires than on global routes, so setup and hold are repaired once
# more on extraction, with the wires that change routed again.
repair_on_extraction $routed_setup_margin $hold_margin $platform_dir/rcx_patterns.rules

# REPORTS
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

write_db $result_dir/5_route.odb
