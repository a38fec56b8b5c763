# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the test controls low, so the reset synchronizers and
# the clock-gate enables act as in use.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rdc_common.sdc]

# SCAN PORTS
# The chains shift only in test mode, and scan_en holds the scan inputs off
# every flop here. The ports still get a delay on the clock of their chain,
# with no budget beyond the cycle, so that none is left untimed.
set clk_scan_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[15]}]]
set clk_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[15]}]]
set_input_delay {*}$core_arrival 0 $clk_scan_in
set_output_delay {*}$core_arrival 0 $clk_scan_out
set_input_delay {*}$apb_arrival 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_arrival 0 [get_ports {scan_out[15]}]
