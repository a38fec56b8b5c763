source [file join [file dirname [info script]] .. rdc settings.tcl]
source [file join [file dirname [info script]] .. stages corners.tcl]
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc -mode func $constraint_dir/rdc_func.sdc
set_propagated_clock [all_clocks]
read_sdc -mode shift $constraint_dir/rdc_shift.sdc
dict for {corner files} $corner_libraries {
  define_scene shift_$corner -mode shift -liberty $files
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
aim_at_signoff

set block [ord::get_db_block]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco18: no cell $name"
  }
  return $inst
}

# A net is named as in the 1.2 netlist and its driver is checked, so that a
# 1.2 database other than the signed-off one stops the stage.
proc checked_net {name driver pin master} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco18: no net $name"
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    error "eco18: net $name has no driver"
  }
  set inst [$output getInst]
  set found "[string map {\\ {}} [$inst getName]]/[[$output getMTerm] getName] [[$inst getMaster] getName]"
  if {$found ne "$driver/$pin $master"} {
    error "eco18: net $name is driven by $found, not $driver/$pin $master"
  }
  return $net
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco18: $inst_name has no pin $pin"
  }
  return [$iterm getNet]
}

# START STATE
set start_cells [llength [$block getInsts]]
puts "eco18: start layout has $start_cells cells"

# THE LATE-FAIL GATE
# late_fail = busy & ~go_done & late_reached is one AND3 in the 1.2 layout.
# Its busy input moves to running, the inverted QN of the running register,
# which the layout already has.
set busy_q      [checked_net _008953_ {u_relock.busy$_SDFF_PP0_} QN SDFHx1_ASAP7_75t_R]
set running_q   [checked_net _008755_ {u_relock.running$_SDFFE_PP0P_} QN SDFHx1_ASAP7_75t_R]
set go_done_q   [checked_net _008754_ {u_relock.go_done$_SDFFE_PP0P_} QN SDFHx1_ASAP7_75t_R]
set late_q      [checked_net _008751_ {u_relock.late_reached$_SDFF_PP0_} QN SDFHx1_ASAP7_75t_R]
set busy        [checked_net _019448_ _065073_ Y INVx2_ASAP7_75t_R]
set running     [checked_net _013016_ _058821_ Y INVx1_ASAP7_75t_R]
set late        [checked_net _013014_ _058819_ Y INVx1_ASAP7_75t_R]

if {[pin_net _065073_ A] ne $busy_q || [pin_net _058821_ A] ne $running_q || [pin_net _058819_ A] ne $late_q} {
  error "eco18: the inverters of busy, running and late_reached are not those of the 1.2 layout"
}
set gate [find_inst _075436_]
if {[[$gate getMaster] getName] ne "AND3x1_ASAP7_75t_R"
    || [pin_net _075436_ A] ne $late || [pin_net _075436_ B] ne $go_done_q || [pin_net _075436_ C] ne $busy} {
  error "eco18: _075436_ is not the late-fail gate of the 1.2 layout"
}

# TOUCHED PATHS
# Setup and hold slack, in ps, at the moved input and at the gate's output.
proc pin_slack {inst_name pin} {
  set escaped [db_name [string map {\\ {}} $inst_name]]
  set pins [get_pins -quiet "[string map {\\ \\\\} $escaped]/$pin"]
  if {[llength $pins] == 0} {
    return {}
  }
  return [list [get_property $pins slack_max] [get_property $pins slack_min]]
}

proc report_touched {title points} {
  foreach {name pin} $points {
    set slack [pin_slack $name $pin]
    if {$slack eq {}} {
      continue
    }
    lassign $slack setup hold
    puts [format "eco18: %s %s/%s setup %.1f hold %.1f" $title [string map {\\ {}} $name] $pin $setup $hold]
  }
}

set touched_points [list _075436_ C _075436_ Y _058821_ Y _065073_ Y]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_touched before $touched_points

# EDIT
set iterm [$gate findITerm C]
$iterm disconnect
$iterm connect $running
set changed_nets [list $busy $running]
puts "eco18: _075436_/C moved from [$busy getName] to [$running getName]"

if {[llength [$block getInsts]] != $start_cells} {
  error "eco18: the edit changed the number of cells"
}

# HAND-OVER TO THE HELD ROUTE
# As for 1.2: the changed nets' pins, the points to time again, and the
# edited layout with the wires of 1.2.
set out [open $result_dir/pins.txt w]
foreach net $changed_nets {
  foreach net_iterm [$net getITerms] {
    set box [$net_iterm getBBox]
    puts $out "[$net getName]\t[[$net_iterm getInst] getName]\t[[$net_iterm getMTerm] getName]\t[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
set out [open $result_dir/touched.txt w]
foreach {name pin} $touched_points {
  puts $out "$name\t$pin"
}
close $out
write_def $result_dir/edited.def
