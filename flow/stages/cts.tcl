source [file join $::env(FLOW_DIR) settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $result_dir/3_place.odb
read_sdc $constraint_dir/rdc_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
aim_at_signoff

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# UNIT REGIONS
# The regions have held each unit to its band through placement. They are
# removed before the tree, because a region keeps out every cell that is not
# in its group, and the tree's buffers and clock gates belong to none: with
# the regions in place they were legalized onto the band edges, up to 88 um
# from their loads, and the clock skew reached 103 ps.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN PORT BUFFERS
# The scan ports are held by case analysis in functional mode, so placement
# left them unbuffered; each gets a buffer at its pin.
set dbu [$block getDefUnits]
set port_index 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength [lsearch -all -inline -not $cells BUF*]] == 0} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -buffer_name scan_port_buffer_$port_index -net_name scan_port_net_$port_index \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr port_index
}
detailed_placement

# Clock gates have a scan enable too, so a scan flop is told apart by its
# missing gated clock output.
proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SE] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

# STATION FLOPS
# Each macro is clocked from the leaf of the flops that drive its inputs,
# where one lies near its clock pin, so that it sees the same edge as its own
# station. The flops are found through buffers and inverters before the tree
# renames their clock nets.
proc driving_flop {net depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $depth > 3} {
    return ""
  }
  set inst [$driver getInst]
  if {[is_scan_flop $inst]} {
    return $inst
  }
  set inputs [lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {set iterm} else continue
  }]
  if {[llength $inputs] != 1} {
    return ""
  }
  return [driving_flop [[lindex $inputs 0] getNet] [expr {$depth + 1}]]
}

# A macro clock pin that is driven by a clock gate on the clock net is found
# through that gate.
proc clock_gate_of {net} {
  global clock_net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} {
    return ""
  }
  set gate [$driver getInst]
  if {[[$gate findITerm CLK] getNet] ne $clock_net} {
    return ""
  }
  return $gate
}

set macro_clock_pins [dict create]
set macro_clock_gates [dict create]
set station_flops [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set flops {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {$net eq $clock_net} {
      dict lappend macro_clock_pins $inst [[$iterm getMTerm] getName]
      continue
    }
    set gate [clock_gate_of $net]
    if {$gate ne ""} {
      dict lappend macro_clock_gates $inst [list [[$iterm getMTerm] getName] $gate]
      continue
    }
    set flop [driving_flop $net 0]
    if {$flop ne ""} {
      lappend flops $flop
    }
  }
  dict set station_flops $inst $flops
}

# Off the clock net while the tree is built, so that the macros do not get a
# tree of their own.
dict for {inst pins} $macro_clock_pins {
  foreach pin $pins {
    [$inst findITerm $pin] disconnect
  }
}
dict for {inst gates} $macro_clock_gates {
  foreach pair $gates {
    [[lindex $pair 1] findITerm CLK] disconnect
  }
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_size $clock_sink_cluster -sink_clustering_max_diameter $clock_cluster_diameter

# MACRO CLOCKS
# Each macro gets a buffer of its own beside the leaf buffer of its station,
# driven from the same parent net, so that its clock arrives with the
# station's. A macro clock pin loads as much as 40 flops, and hung on the leaf
# itself it would slow the whole leaf.
proc is_free_net {net} {
  global clock_net
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $clock_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc leaf_distance {iterm net} {
  lassign [$iterm getAvgXY] found x y
  set box [[[$net getFirstOutput] getInst] getBBox]
  return [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double([[ord::get_db_block] getDefUnits])}]
}

# A leaf is a buffered net that reaches the port through buffers alone and
# drives flops only.
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || $net eq $clock_net || $net in $leaf_nets || ![is_free_net $net]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {set iterm} else continue
  }]
  if {[llength [lmap iterm $loads {if {![is_scan_flop [$iterm getInst]]} {set iterm} else continue}]] == 0} {
    lappend leaf_nets $net
  }
}

# The leaf that most of a macro's station flops hang on, within reach of the
# given clock pin, and the nearest leaf otherwise.
proc station_leaf {inst pin} {
  global block station_flops leaf_nets macro_leaf_reach
  set votes [dict create]
  foreach flop [dict get $station_flops $inst] {
    set net [[$flop findITerm CLK] getNet]
    if {$net in $leaf_nets && [leaf_distance $pin $net] <= $macro_leaf_reach} {
      dict incr votes [$net getName]
    }
  }
  if {[dict size $votes]} {
    return [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]]
  }
  return [lindex [lsort -stride 2 -index 0 -real [concat {*}[lmap net $leaf_nets {list [leaf_distance $pin $net] $net}]]] 1]
}

set macro_index 0
dict for {inst pins} $macro_clock_pins {
  set pin [$inst findITerm [lindex $pins 0]]
  set leaf [station_leaf $inst $pin]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]

  # The strongest tree buffer, because a register file's two clock pins
  # load it like a whole leaf and its clock otherwise came 25 ps late.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers end]] macro_clock_buffer_$macro_index]
  set net [odb::dbNet_create $block macro_clock_net_$macro_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach name $pins {
    [$inst findITerm $name] connect $net
  }
  lassign [$pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s beside %s, %.1f um away" [$inst getName] [$leaf_buffer getName] [leaf_distance $pin $leaf]]
  incr macro_index
}

# GATED MACRO CLOCKS
# A gated macro clock pin keeps its own gate in place of the buffer above.
# The gate is sized to the delay of a leaf buffer at the pin's load, so fed
# from the parent of its station's leaf it arrives with the station flops.
# It stands at the pin, because its output drives the whole 25 fF alone.
dict for {inst gates} $macro_clock_gates {
  foreach pair $gates {
    lassign $pair name gate
    set pin [$inst findITerm $name]
    set leaf [station_leaf $inst $pin]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    [$gate findITerm CLK] connect [[$leaf_buffer findITerm A] getNet]
    lassign [$pin getAvgXY] found x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "cts: %s/%s gated by %s beside %s, %.1f um away" [$inst getName] $name [$gate getName] [$leaf_buffer getName] [leaf_distance $pin $leaf]]
  }
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $constraint_dir/rdc_func.sdc
set_propagated_clock [all_clocks]
aim_at_signoff

# PORT HOLD MARGIN
if {[info exists port_hold_margin]} {
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_margin}] [get_ports $port_hold_inputs]
}

estimate_parasitics -placement

# PORT HOLD AS SIGN-OFF
if {[info exists port_hold_signoff]} {
  source [file join [file dirname [info script]] port_hold.tcl]
  hold_inputs_as_signoff $port_hold_signoff {slow fast}
}

report_clock_skew
report_clock_latency

repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_design_area
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $result_dir/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $result_dir/4_cts_hold.rpt

write_db $result_dir/4_cts.odb
write_def $result_dir/4_cts.def
