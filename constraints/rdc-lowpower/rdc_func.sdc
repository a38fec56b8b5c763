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
# The scan inputs are held low in functional use, as the integration notes
# require of the channel top, so they carry no timing here.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The scan outputs need no delay here: outside test mode their gates hold
# them low (scan_mode is 0 above).

# LOCKUP LATCH
# The lockup latch of chain 15 feeds only the scan input of the first pclk
# flop, which functional mode never selects (scan_en is 0). Its clk to pclk
# path is bounded like the crossings and has no hold check; shift mode times
# it fully. The latch is added with the chains, so the netlist of synthesis
# has none.
set lockup_latches [get_cells -quiet {scan_lockup_*}]
if {[llength $lockup_latches]} {
  set_max_delay $crossing_limit -ignore_clock_latency -from $lockup_latches -to [get_clocks pclk]
  set_false_path -hold -from $lockup_latches -to [get_clocks pclk]
}
