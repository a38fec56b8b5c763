# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they get twice the derate of the cells.
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# Equalizer, west edge
set_input_delay {*}$core_arrival -max 376 [get_ports {eq_*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {eq_*}]

# Drain, east edge
set_input_delay {*}$core_arrival -max 423 [get_ports {dr_ready}]
set_input_delay {*}$core_arrival -min 0 [get_ports {dr_ready}]
set_output_delay {*}$core_arrival -max 423 [get_ports {dr_valid dr_sample[*] dr_erasure[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {dr_valid dr_sample[*] dr_erasure[*]}]

# Loop state, south edge
set_input_delay {*}$core_arrival -max 470 [get_ports {ls_in_*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {ls_in_*}]
set_output_delay {*}$core_arrival -max 470 [get_ports {ls_out_*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {ls_out_*}]

# Formatter, north edge
set fmt_inputs [get_ports {fmt_relock_req fmt_pattern_valid fmt_pattern[*] fmt_abort}]
set fmt_outputs [get_ports {fmt_pattern_ready fmt_defect fmt_busy fmt_done fmt_slip[*] fmt_fail}]
set_input_delay {*}$core_arrival -max 518 $fmt_inputs
set_input_delay {*}$core_arrival -min 0 $fmt_inputs
set_output_delay {*}$core_arrival -max 518 $fmt_outputs
set_output_delay {*}$core_arrival -min 0 $fmt_outputs

# APB, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_arrival -max 2500 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 2500 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# CROSSINGS
# Each crossing is bounded to 1 ns, well inside the two pclk or clk edges of
# the synchronizer that qualifies it, and has no hold check because the
# clocks are asynchronous. The bounds name the launching registers and the
# capturing clock, so the paths inside each domain keep their own checks.
set crossing_limit 1000

# The APB request, and the address, direction and write data that stay
# stable while it is up, into the core
set apb_to_core [get_cells {u_apb_bridge.bus_req* u_apb_bridge.bus_addr* u_apb_bridge.bus_write* u_apb_bridge.bus_wdata*}]
set_max_delay $crossing_limit -ignore_clock_latency -from $apb_to_core -to [get_clocks clk]
set_false_path -hold -from $apb_to_core -to [get_clocks clk]

# The core acknowledge, and the read data and error that stay stable while
# it is up, back to the bridge
set core_to_apb [get_cells {u_regs.bus_ack* u_regs.bus_rdata* u_regs.bus_slverr*}]
set_max_delay $crossing_limit -ignore_clock_latency -from $core_to_apb -to [get_clocks pclk]
set_false_path -hold -from $core_to_apb -to [get_clocks pclk]

# The synchronized core reset and the interrupt into their pclk synchronizers
set apb_synchronizers [get_cells {u_apb_bridge.u_core_reset_sync.stage1* u_apb_bridge.u_irq_sync.stage1*}]
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk] -to $apb_synchronizers
set_false_path -hold -from [get_clocks clk] -to $apb_synchronizers

# RESETS
# Both reset pins assert asynchronously at the synchronizers and are released
# through them; in shift they drive the registers directly. They have no
# input delay and are bounded like the crossings.
set reset_ports [get_ports {rst_n presetn}]
set_max_delay $crossing_limit -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
