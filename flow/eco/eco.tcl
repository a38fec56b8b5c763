source [file join [file dirname [info script]] .. rdc settings.tcl]
source [file join [file dirname [info script]] .. stages corners.tcl]
source [file normalize [file join [file dirname [info script]] .. .. tools eco_hooks.tcl]]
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
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
aim_at_signoff

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_EDITS)

# Names in the database carry escaped brackets, as in the DEF.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc find_or_make_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [db_name $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {![string match eco_* $name]} {
    error "eco: no net $name"
  }
  return [odb::dbNet_create $block $name]
}

proc connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm connect [find_or_make_net $net_name]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# START STATE
# Every cell of the start layout stays where it is: the router may place only
# the cells that this stage adds.
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend start_cells $inst
  }
}
puts "eco: start layout has [llength [$block getInsts]] cells"

# TOUCHED PATHS
# Setup and hold slack, in ps, at the pins whose paths the change touches:
# the data pins of the changed and new registers, and the scan inputs of the
# new registers and of those they join the chains ahead of.
proc pin_slack {inst_name pin} {
  set escaped [db_name [string map {\\ {}} $inst_name]]
  set pins [get_pins -quiet "[string map {\\ \\\\} $escaped]/$pin"]
  if {[llength $pins] == 0} {
    return {}
  }
  return [list [get_property $pins slack_max] [get_property $pins slack_min]]
}

# The functional constraints time the scan inputs too, because the check
# arcs of a scan flop hold whatever its enable is.
proc report_touched {title points} {
  set worst {}
  foreach {name pin} $points {
    set slack [pin_slack $name $pin]
    if {$slack eq {}} {
      continue
    }
    lassign $slack setup hold
    puts [format "eco: %s %s/%s setup %.1f hold %.1f" $title [string map {\\ {}} $name] $pin $setup $hold]
    foreach value $slack {
      if {$worst eq {} || $value < $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

set touched_points {}
foreach entry $eco_rewired {
  lappend touched_points [lindex $entry 0] [lindex $entry 1]
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_touched before $touched_points
open_edits

# NEW LOGIC
set added {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [find_master $master] $name]
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  lappend added $inst
}

set new_flops {}
foreach entry $eco_flops {
  lassign $entry name master data output siblings
  set inst [odb::dbInst_create $block [find_master $master] [db_name $name]]
  connect $inst D $data
  connect $inst QN $output
  lappend added $inst
  lappend new_flops [list $inst $siblings]
}

set touched_nets {}
foreach entry $eco_rewired {
  lassign $entry name pin net
  set iterm [[find_inst $name] findITerm $pin]
  lappend touched_nets [$iterm getNet]
  $iterm disconnect
  connect [find_inst $name] $pin $net
}

set removed_names {}
set removed_cells [dict create]
foreach name $eco_removed {
  set inst [find_inst $name]
  dict set removed_cells $inst 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $touched_nets $net] < 0} {
      lappend touched_nets $net
    }
  }
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
}
foreach net $touched_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set start_cells [lmap inst $start_cells {
  if {[dict exists $removed_cells $inst]} continue
  set inst
}]
puts "eco: [llength $added] cells added, [llength $eco_rewired] registers rewired, [llength $removed_names] cells removed"
puts "eco: removed [join $removed_names { }]"

# FIRST PLACES
# Each new cell starts at the mean of the cells it connects to, new cells
# counting once they have a place; the router then legalizes them.
proc neighbour_centre {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} {
        continue
      }
      lassign [dict get $placed $neighbour] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set placed [dict create]
foreach inst $start_cells {
  dict set placed $inst [$inst getLocation]
}
set waiting $added
for {set pass 0} {$pass < 20 && [llength $waiting] > 0} {incr pass} {
  set later {}
  foreach inst $waiting {
    set centre [neighbour_centre $inst $placed]
    if {$centre eq {}} {
      lappend later $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed $inst $centre
  }
  set waiting $later
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] new cells have no placed neighbour"
}

# CLOCK AND SCAN OF NEW REGISTERS
# A new register takes the clock leaf, the scan enable and the chain place of
# the nearest register of its unit on the same clock: it joins the chain just
# ahead of that register.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

foreach entry $new_flops {
  lassign $entry flop siblings
  set nearest ""
  foreach name $siblings {
    set sibling [find_inst $name]
    if {$nearest eq "" || [distance $flop $sibling] < [distance $flop $nearest]} {
      set nearest $sibling
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  set chain_in [[$nearest findITerm SI] getNet]
  [$nearest findITerm SI] disconnect
  [$flop findITerm SI] connect $chain_in
  [$nearest findITerm SI] connect [[$flop findITerm QN] getNet]
  puts "eco: [$flop getName] on [$leaf getName], in the chain ahead of [$nearest getName]"
  lappend touched_points [$flop getName] D [$flop getName] SI [$nearest getName] SI
}

# SPARE CELLS
# One set beside the registers of each unit whose control logic is the most
# likely to change. Inputs are tied low and outputs left open, and the flops
# have their clock tied too, so that a later fix joins them by metal alone.
set spare_set {
  INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
  AOI22x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 2
}
set spare_units {
  regs     u_regs.*
  relock   u_relock.result*
  decide   u_relock.u_decide.*
  restore  u_relock.u_restore.*
  ingest   u_ingest.*
  drain    u_drain.*
}
set spares {}
foreach {unit pattern} $spare_units {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $start_cells {
    if {[string match $pattern [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: no registers match $pattern"
  }
  set centre [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
  set tie [odb::dbInst_create $block [find_master TIELOx1_ASAP7_75t_R] spare_${unit}_tie]
  set tie_net [odb::dbNet_create $block spare_${unit}_low]
  [$tie findITerm L] connect $tie_net
  set unit_spares [list $tie]
  foreach {master copies} $spare_set {
    set kind [string tolower [lindex [split $master x] 0]]
    for {set index 0} {$index < $copies} {incr index} {
      set spare [odb::dbInst_create $block [find_master $master] spare_${unit}_${kind}_$index]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend unit_spares $spare
    }
  }
  foreach spare $unit_spares {
    $spare setLocation {*}$centre
    $spare setPlacementStatus PLACED
  }
  lappend spares {*}$unit_spares
  puts "eco: spare set $unit at $centre, beside $count registers"
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
puts "eco: [llength $spares] spare cells"

# PLACE AND ROUTE THE CHANGE
foreach inst $start_cells {
  $inst setPlacementStatus LOCKED
}
set result [follow_edits_routed $platform_dir/rcx_patterns.rules]
puts "eco: route result $result"

# REPAIR
# Only the touched paths can have lost slack, so the repair on extracted
# wires runs only if one of them fails, and then acts on the failing ones.
set worst [report_touched after $touched_points]
if {$worst < 0} {
  repair_on_extraction $routed_setup_margin $hold_margin $platform_dir/rcx_patterns.rules
  report_touched repaired $touched_points
}
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# SCAN CHAINS
# Each chain is traced back from its output gate, so that the scan check can
# compare the counts with the netlist.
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

# FILL
# Only the gaps that the new cells left are filled again.
filler_placement -prefix ECOFILL_ $fill_cells
global_connect
check_placement

# REPORTS
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog $result_dir/final.v
