source [file join $::env(FLOW_DIR) settings.tcl]
set handoff_dir $result_dir/handoff
file mkdir $handoff_dir

# LIBRARIES
# One session for each corner and mode, as for release 1.0.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set corner_tag [dict get {slow SS fast FF} $corner]
define_corners $corner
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

# PARASITICS
# The model is timed on the sign-off's own extraction of this corner, so that
# its arcs agree with the flat sign-off timing of the block.
set spef $::env(HANDOFF_SPEF)
read_spef $spef

# MODEL CONSTRAINTS
# The model is timed from a copy of the mode's constraints without the input
# driving cell, because the tool would count that driver into every input arc
# and the channel top times its own drivers.
set model_sdc_dir $result_dir/handoff_sdc/${mode}_$corner
file mkdir $model_sdc_dir
file copy -force $constraint_dir/rdc_$mode.sdc $model_sdc_dir
set source [open $constraint_dir/rdc_common.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set copy [open $model_sdc_dir/rdc_common.sdc w]
puts -nonewline $copy [join $lines \n]
close $copy
read_sdc $model_sdc_dir/rdc_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# TIMING MODEL
report_worst_slack -max
report_worst_slack -min
foreach clock {clk pclk} {
  set reference [lindex [at_mean_arrival $clock] end]
  puts "reference $clock [get_full_name $reference]"
  report_arrival $reference
}

set model_name [dict get {func rdc shift rdc_shift} $mode]
set model_file $handoff_dir/${model_name}_$corner.lib
write_timing_model -corner $corner -library_name ${model_name}_$corner -cell_name rdc $model_file

# RESET ARCS
# The reset pins are bounded by a delay that ignores clock latency, but the
# writer refers every check to the clock pin and so takes the insertion delay
# off their arcs, which would read over 200 ps optimistic at SS. Their arcs are
# written once more with ideal clocks and replace those of the model. In shift
# both resets are held and carry no arcs.
proc group_span {text head} {
  set first [string first $head $text]
  if {$first < 0} {
    error "no group $head"
  }
  set depth 0
  for {set at [string first "\{" $text $first]} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return [list $first $at] } }
    }
  }
  error "group $head does not end"
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

if {$mode eq "func"} {
  unset_propagated_clock [all_clocks]
  set ideal_file $model_sdc_dir/rdc_ideal_clocks.lib
  write_timing_model -corner $corner -library_name rdc_$corner -cell_name rdc $ideal_file
  set ideal [read_text $ideal_file]
  set model [read_text $model_file]
  set templates [dict create]
  foreach port {rst_n presetn} {
    lassign [group_span $ideal "pin(\"$port\")"] first last
    set group [string range $ideal $first $last]
    foreach name [regexp -all -inline {template_[0-9]+} $group] {
      lassign [group_span $ideal "lu_table_template($name) "] template_first template_last
      dict set templates $name [string map [list $name reset_$name] [string range $ideal $template_first $template_last]]
    }
    set group [regsub -all {\m(template_[0-9]+)\M} $group {reset_\1}]
    lassign [group_span $model "pin(\"$port\")"] first last
    set model [string replace $model $first $last $group]
  }
  set at [string first "  lu_table_template(" $model]
  set inserted ""
  dict for {name template} $templates {
    append inserted "  $template\n"
  }
  set model [string range $model 0 [expr {$at - 1}]]$inserted[string range $model $at end]
  set channel [open $model_file w]
  puts -nonewline $channel $model
  close $channel
}
