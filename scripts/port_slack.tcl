
set side $::env(PORT_SIDE)
set mode $::env(PORT_MODE)
set root [file normalize [file join [file dirname [info script]] ..]]
set constraint_dir $root/constraints

# SPEED GRADES
# Core period, port budgets and the clock of scan chain 15 of each grade.
set grade rdc
if {[info exists ::env(PORT_GRADE)]} {
  set grade $::env(PORT_GRADE)
}
# The margins are those of the integration notes for each grade.
set grades {
  rdc     {period 941 eq 376 dr 423 ls 470 fmt 518 scan_in_15 pclk
           func {setup 0 hold 3} shift {setup 2 hold 8}}
  rdc1200 {period 833 eq 333 dr 375 ls 417 fmt 458 scan_in_15 clk
           func {setup 2 hold 3} shift {setup 2 hold 8}}
  rdc-compact {period 941 eq 376 dr 423 ls 470 fmt 518 scan_in_15 clk
           func {setup 0 hold 3} shift {setup 2 hold 8}}
  rdc-parity {period 941 eq 376 dr 423 ls 470 fmt 518 scan_in_15 clk
           func {setup 2 hold 3} shift {setup 2 hold 8}}
  rdc-lowpower {period 941 eq 376 dr 423 ls 470 fmt 518 scan_in_15 clk
           func {setup 2 hold 3} shift {setup 2 hold 8}}
}
if {![dict exists $grades $grade]} {
  error "port_slack: unknown grade $grade"
}
set figures [dict get $grades $grade]
if {$grade ne "rdc"} {
  set constraint_dir $root/constraints/$grade
}

foreach library $::env(PORT_LIBS) {
  read_liberty $library
}

# FLAT BLOCK
# The constraints are read as written, so the port budgets count from the
# reference register that they choose for this layout and corner. The
# parasitics are read once more after them, because the constraints ask for
# clock arrivals and the timer keeps the reduced nets of that first reading.
if {$side eq "flat"} {
  read_db $::env(PORT_DB)
  read_spef $::env(PORT_SPEF)
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  source $constraint_dir/rdc_$mode.sdc
  cd $here
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $::env(PORT_SPEF)

  set reference_file [open $::env(PORT_REFERENCE) w]
  foreach clock {clk pclk} {
    set pin [lindex [at_mean_arrival $clock] end]
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    puts $reference_file "$clock\t$early\t$late\t[get_full_name $pin]"
  }
  close $reference_file
}

# MODEL IN AN EMPTY TOP
# The top applies what the integration notes ask for: the block's drivers,
# loads and derates, the model instance derated like the top's own cells,
# and port budgets that start at the reference register's arrival, early for
# hold and late for setup.
if {$side eq "model"} {
  read_verilog $::env(PORT_WRAPPER)
  link_design channel_top
  set periods [dict get [list func [list clk [dict get $figures period] pclk 5000] shift {clk 10000 pclk 10000}] $mode]

  # Clocks
  dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_clock_uncertainty -setup 28 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation

  # Mode
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_mode scan_en scan_in[*]}]
  } else {
    set_case_analysis 1 [get_ports {scan_en scan_mode rst_n presetn}]
  }

  # Drivers, loads and derates
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set model [get_cells u_rdc]
  set_timing_derate -early 0.95 -cell_delay $model
  set_timing_derate -late 1.05 -cell_delay $model

  # Port budgets
  # The margins are those that the integration notes give for the differences
  # that stay between the model and the flat block, in ps of slack on every
  # path into and out of the model.
  set margin [dict get $figures $mode]
  if {[info exists ::env(PORT_MARGIN)]} {
    set margin $::env(PORT_MARGIN)
  }
  set reference_file [open $::env(PORT_REFERENCE)]
  foreach line [split [string trim [read $reference_file]] \n] {
    lassign [split $line \t] clock early late
    set arrival($clock,early) $early
    set arrival($clock,late) $late
  }
  close $reference_file
  proc budget {clock inputs outputs delay} {
    set early $::arrival($clock,early)
    set late $::arrival($clock,late)
    set setup [dict get $::margin setup]
    set hold [dict get $::margin hold]
    if {[llength $inputs]} {
      set_input_delay -clock $clock -max [expr {$delay + $late + $setup}] $inputs
      set_input_delay -clock $clock -min [expr {$early - $hold}] $inputs
    }
    if {[llength $outputs]} {
      set_output_delay -clock $clock -max [expr {$delay - $late + $setup}] $outputs
      set_output_delay -clock $clock -min [expr {-$early - $hold}] $outputs
    }
  }
  budget clk [get_ports eq_*] {} [dict get $figures eq]
  budget clk [get_ports dr_ready] [get_ports {dr_valid dr_sample[*] dr_erasure[*]}] [dict get $figures dr]
  budget clk [get_ports ls_in_*] [get_ports ls_out_*] [dict get $figures ls]
  budget clk [get_ports {fmt_relock_req fmt_pattern_valid fmt_pattern[*] fmt_abort}] \
    [get_ports {fmt_pattern_ready fmt_defect fmt_busy fmt_done fmt_slip[*] fmt_fail}] [dict get $figures fmt]
  budget pclk [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}] \
    [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}] 2500
  if {$mode eq "shift"} {
    set pclk_scan_in [get_ports {scan_in[15]}]
    set pclk_scan_out [get_ports {scan_out[15]}]
    set clk_scan_in [delete_from_list [get_ports {scan_in[*]}] $pclk_scan_in]
    if {[dict get $figures scan_in_15] eq "clk"} {
      set clk_scan_in [get_ports {scan_in[*]}]
      set pclk_scan_in {}
    }
    budget clk $clk_scan_in [delete_from_list [get_ports {scan_out[*]}] $pclk_scan_out] 4000
    budget pclk $pclk_scan_in $pclk_scan_out 4000
  }

  # Resets
  if {$mode eq "func"} {
    set reset_ports [get_ports {rst_n presetn}]
    set_max_delay 1000 -ignore_clock_latency -from $reset_ports
    set_false_path -hold -from $reset_ports
  }
}

# PORT SLACK
# A path ends where a model can carry it: at a check of a register or macro,
# or at a port. A bound from a port without -to also ends at pins that a
# constant blocks (the reset bypass gates in function mode), which have no check.
set checked [dict create]
if {$side eq "flat"} {
  foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] [get_ports *]] {
    dict set checked [get_full_name $pin] 1
  }
}

proc port_slack {port side} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 10 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side -group_path_count 10 -endpoint_path_count 1]
  }
  set worst ""
  foreach path $paths {
    if {$::side eq "flat" && ![dict exists $::checked [get_full_name [get_property $path endpoint]]]} continue
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return -
  }
  format %.3f $worst
}

set table [open $::env(PORT_OUT) w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  if {[get_full_name $port] in {clk pclk}} continue
  puts $table "[get_full_name $port]\t$direction\t[port_slack $port max]\t[port_slack $port min]"
}
close $table
