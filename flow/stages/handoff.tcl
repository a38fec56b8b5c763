source [file join $::env(FLOW_DIR) settings.tcl]
set handoff_dir $result_dir/handoff
file mkdir $handoff_dir

# LIBRARIES
# The layout views and the constraints are written in one session, and each
# timing corner in a session of its own, because with both corners loaded the
# fast model would take the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
set corner_tag [dict get {layout SS slow SS fast FF} $corner]
define_corners $corner
# The kit ships a second, later SIMPLE_RVT library at FF. Only the first of
# each group is read, as in sign-off, so that the fast model is not timed
# with delays that the sign-off never sees.
foreach vt $logic_vts {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_db $result_dir/final.odb
set ::clock_tree_built 1

# LAYOUT VIEWS
if {$corner eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/rdc.lef
  write_verilog -include_pwr_gnd $handoff_dir/rdc_pg.v

  # The netlist without supplies serves timing and simulation, so cells that
  # have no timing view (fillers and taps) are left out of it.
  set physical_cells {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $handoff_dir/rdc.v

  # Both modes are written out flat, with the port budgets referred to the
  # register nearest the mean clock arrival at SS.
  read_sdc -mode func $constraint_dir/rdc_func.sdc
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $constraint_dir/rdc_shift.sdc
  set_mode shift
  set_propagated_clock [all_clocks]
  write_sdc -mode func $handoff_dir/rdc_func.sdc
  write_sdc -mode shift $handoff_dir/rdc_shift.sdc
  exit
}

# PARASITICS
# The kit's extraction rules hold one process corner, so both corners get
# the same parasitics.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/rdc_$corner.spef
read_spef $handoff_dir/rdc_$corner.spef

# MODEL CONSTRAINTS
# The model is timed from a copy of the functional constraints without the
# input driving cell, because the tool would count that driver into every
# input arc and the channel top times its own drivers.
set model_sdc_dir $result_dir/handoff_sdc/$corner
file mkdir $model_sdc_dir
file copy -force $constraint_dir/rdc_func.sdc $model_sdc_dir
set source [open $constraint_dir/rdc_common.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set copy [open $model_sdc_dir/rdc_common.sdc w]
puts -nonewline $copy [join $lines \n]
close $copy
read_sdc $model_sdc_dir/rdc_func.sdc
set_propagated_clock [all_clocks]
# The constraints set loads and ask for clock arrivals, so the parasitics are
# read once more to reach every net, as sign-off does.
read_spef $handoff_dir/rdc_$corner.spef

# TIMING MODEL
report_worst_slack -max
report_worst_slack -min

# The port budgets count from the register nearest the mean clock arrival,
# which the model cannot carry. Its early and late arrival from the clk and
# pclk pins go to the log for the record of the model.
foreach clock {clk pclk} {
  set reference [lindex [at_mean_arrival $clock] end]
  puts "reference $clock [get_full_name $reference]"
  report_arrival $reference
}

write_timing_model -corner $corner -library_name rdc_$corner -cell_name rdc $handoff_dir/rdc_$corner.lib
