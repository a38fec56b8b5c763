# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift enables every scan mux. Test mode is held too, because the tester keeps
# it high through the whole pattern and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets released while it shifts. With scan_mode
# high they would otherwise reach every synchronous reset as plain data,
# bounded only by the 1 ns crossing limit.
set_case_analysis 1 [get_ports {rst_n presetn}]

source [file join [file dirname [info script]] rdc_common.sdc]

# SCAN PORTS
# Chain 15 starts on clk flops and ends on the pclk flops, so its input is
# timed on clk and its output on pclk.
set clk_scan_in [get_ports {scan_in[*]}]
set clk_scan_out [get_ports {scan_out[*]}]
set pclk_scan_out [get_ports {scan_out[15]}]
set clk_scan_out [delete_from_list $clk_scan_out $pclk_scan_out]

set_input_delay {*}$core_arrival -max 4000 [concat $clk_scan_in [get_ports {scan_en scan_mode}]]
set_input_delay {*}$core_arrival -min 0 [concat $clk_scan_in [get_ports {scan_en scan_mode}]]
set_output_delay {*}$core_arrival -max 4000 $clk_scan_out
set_output_delay {*}$core_arrival -min 0 $clk_scan_out

set_output_delay {*}$apb_arrival -max 4000 $pclk_scan_out
set_output_delay {*}$apb_arrival -min 0 $pclk_scan_out
