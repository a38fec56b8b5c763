# Usage: LAYOUT_DB=X.odb FLOW_DIR=flow/DESIGN [ESTIMATE=placement|global_routing|extraction] ROUTER -exit scripts/floorplan_paths.tcl
set flow_dir [file normalize $::env(FLOW_DIR)]
set layout $::env(LAYOUT_DB)
set ::env(RESULT_DIR) [file dirname $layout]
source $flow_dir/settings.tcl
source [file normalize [file join [file dirname [info script]] .. flow stages corners.tcl]]
set estimate placement
if {[info exists ::env(ESTIMATE)]} {
  set estimate $::env(ESTIMATE)
}

read_db $layout
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_root_buffer} {
    set clocked 1
  }
}
if {$estimate ne "placement" || $clocked} {
  set ::clock_tree_built 1
}
read_sdc $constraint_dir/rdc_func.sdc
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
aim_at_signoff
if {$estimate eq "extraction"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  if {$estimate eq "global_routing"} {
    global_route
  }
  estimate_parasitics -$estimate
}

proc worst_from {pattern} {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    error "floorplan_paths: $pattern matches no cell"
  }
  set paths [find_timing_paths -from $cells -path_delay max -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "floorplan_paths: no timed path from $pattern"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc centre_of {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "floorplan_paths: $pattern matches no instance"
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# BANK RETURN PATHS
# Each bank's read returns through its output station and its cluster's
# return station to the lane registers of the hub. Distance is Manhattan,
# from the bank's output station to the lane registers.
lassign [centre_of {u_xbar.u_hub.lane_data*}] hub_x hub_y
puts [format "hub lane registers at %.1f %.1f um" $hub_x $hub_y]
puts "bank cluster distance_um station_slack_ps cluster_slack_ps"
set farthest -1
set farthest_distance 0
for {set bank 0} {$bank < 16} {incr bank} {
  set cluster [expr {$bank / 4}]
  lassign [centre_of "u_xbar.u_bank\\\[$bank\\\].u_station.out_data*"] x y
  set distance [expr {abs($x - $hub_x) + abs($y - $hub_y)}]
  lassign [worst_from "u_xbar.u_bank\\\[$bank\\\].u_station.out_data*"] station_slack
  lassign [worst_from "u_xbar.u_cluster\\\[$cluster\\\].u_station.return_data*"] cluster_slack cluster_end
  puts [format "%4d %7d %11.1f %16.1f %16.1f" $bank $cluster $distance $station_slack $cluster_slack]
  if {$distance > $farthest_distance} {
    set farthest $bank
    set farthest_distance $distance
    set farthest_slack [expr {min($station_slack, $cluster_slack)}]
    set farthest_end $cluster_end
  }
}
puts [format "farthest bank %d, %.1f um, return slack %.1f ps (to %s)" $farthest $farthest_distance $farthest_slack $farthest_end]

# PHASE SELECT
# Each coefficient register of the interpolator drives its tap in every lane.
# Its loads are counted through the buffers that repair put on the net, and
# the span is that of the loads with the register.
proc final_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}
puts "phase select: register loads span_um slack_ps"
set worst_select 1e9
set widest 0.0
set most_loads 0
set registers 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match {u_replay.coefficients*} $name] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  lassign [$output getAvgXY] found x0 y0
  set x1 $x0
  set y1 $y0
  set loads [final_loads [$output getNet]]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set span [expr {(($x1 - $x0) + ($y1 - $y0)) / double($dbu)}]
  lassign [worst_from [string map {[ \\[ ] \\]} $name]] slack
  puts [format "  %-40s %4d %7.1f %7.1f" $name [llength $loads] $span $slack]
  set worst_select [expr {min($worst_select, $slack)}]
  set widest [expr {max($widest, $span)}]
  set most_loads [expr {max($most_loads, [llength $loads])}]
  incr registers
}
if {$registers == 0} {
  error "floorplan_paths: no coefficient register found"
}
puts [format "phase select: %d registers, at most %d loads, worst slack %.1f ps, widest span %.1f um" $registers $most_loads $worst_select $widest]
report_worst_slack -max
