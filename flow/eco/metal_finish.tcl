source [file join [file dirname [info script]] .. rdc settings.tcl]
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $logic_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
source [file join [file dirname [info script]] .. stages corners.tcl]

# The spliced layout: the start database with the edited connections, every
# wire of the start but those at the pins that left their nets, and the new
# wires.
read_def $::env(ECO_SPLICED)
set block [ord::get_db_block]
puts "eco: final layout has [llength [$block getInsts]] cells"
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog $result_dir/final.v

# TIMING
set ::clock_tree_built 1
read_sdc $constraint_dir/rdc_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
aim_at_signoff
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc pin_slack {inst_name pin} {
  set escaped [db_name [string map {\\ {}} $inst_name]]
  set pins [get_pins -quiet "[string map {\\ \\\\} $escaped]/$pin"]
  if {[llength $pins] == 0} {
    error "eco: no pin $inst_name/$pin"
  }
  return [list [get_property $pins slack_max] [get_property $pins slack_min]]
}

# TOUCHED PATHS
# The points that the edit stage reported before the change, read from its
# list.
set worst {}
set points [open $result_dir/touched.txt]
while {[gets $points line] >= 0} {
  lassign [split $line \t] name pin
  lassign [pin_slack $name $pin] setup hold
  puts [format "eco: after %s/%s setup %.1f hold %.1f" $name $pin $setup $hold]
  foreach value [list $setup $hold] {
    if {$worst eq {} || $value < $worst} {
      set worst $value
    }
  }
}
close $points
if {$worst < 0} {
  puts "eco: a touched path fails by [format %.1f $worst] ps"
}

# SCAN CHAINS
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[[find_inst "g_scan_out\[$chain\].u_gate.u_and"] findITerm A] getNet]
  set flops 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      incr flops
      set net [[$driver findITerm SI] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  puts "scan: chain $chain has $flops flops"
}

# REPORTS
check_placement
check_wiring -verbose
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
