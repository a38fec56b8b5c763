# Usage: LAYOUT_DEF=LAYOUT.def [FLOW_DIR=flow/CONFIG] openroad -exit scripts/check_floorplan.tcl
set def_file $::env(LAYOUT_DEF)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow rdc]]
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir [file normalize $::env(FLOW_DIR)]
}
set ::env(RESULT_DIR) [file dirname $def_file]
source $flow_dir/settings.tcl

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $logic_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set tolerance 0.5

# REGIONS
set regions [$block getRegions]
set planned_regions [lsort -unique [dict values $unit_regions]]
if {[llength $regions] < [llength $planned_regions]} {
  fail "regions: [llength $regions] found, the plan has [llength $planned_regions]"
}
foreach region $regions {
  set boxes [$region getBoundaries]
  set free 0.0
  set used 0.0
  foreach box $boxes {
    set free [expr {$free + [um [$box getDX]] * [um [$box getDY]]}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set bbox [$inst getBBox]
    set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      set overlap_x [expr {min([$bbox xMax], [$box xMax]) - max([$bbox xMin], [$box xMin])}]
      set overlap_y [expr {min([$bbox yMax], [$box yMax]) - max([$bbox yMin], [$box yMin])}]
      if {[$master isBlock]} {
        if {$overlap_x > 0 && $overlap_y > 0} {
          set free [expr {$free - [um $overlap_x] * [um $overlap_y]}]
        }
      } elseif {$cx >= [$box xMin] && $cx < [$box xMax] && $cy >= [$box yMin] && $cy < [$box yMax]} {
        set used [expr {$used + [um [$bbox getDX]] * [um [$bbox getDY]]}]
      }
    }
  }
  set share [expr {$free > 0 ? $used / $free : 1.0}]
  puts [format "region %-8s %7.0f um2 of %7.0f um2, %4.1f%%" [$region getName] $used $free [expr {100 * $share}]]
  if {$share > $region_max_utilization} {
    fail [format "region %s at %.1f%%, above %.0f%%" [$region getName] [expr {100 * $share}] [expr {100 * $region_max_utilization}]]
  }
}

# MACROS
set bank_lib [[ord::get_db] findMaster $bank_master]
set macro_width [um [$bank_lib getWidth]]
set banks [dict create]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[[$inst getMaster] getName] eq $bank_master && [regexp {bank\[(\d+)\]} [plain [$inst getName]] -> index]} {
    dict set banks $index $inst
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [plain [$inst getName]] is [$inst getPlacementStatus], not fixed"
  }
}
if {[dict size $banks] != 16} {
  fail "banks: [dict size $banks] found"
}
set corner_names {0 south-west 1 south-east 2 north-west 3 north-east}
dict for {index inst} $banks {
  set cluster [expr {$index / 4}]
  set slot [expr {$index % 4}]
  set box [$inst getBBox]
  set west [expr {$cluster % 2 == 0}]
  set south [expr {$cluster < 2}]
  set x_ok [expr {$west ? [um [expr {[$box xMax] - [$core xMin]}]] < 4 * $macro_width + 2 * $bank_channel + $tolerance
                        : [um [expr {[$core xMax] - [$box xMin]}]] < 4 * $macro_width + 2 * $bank_channel + $tolerance}]
  set y_ok [expr {$south ? [um [expr {[$box yMin] - [$core yMin]}]] < $macro_y_grid
                         : [um [expr {[$core yMax] - [$box yMax]}]] < $macro_y_grid}]
  if {!$x_ok || !$y_ok} {
    fail "bank $index lies outside the [dict get $corner_names $cluster] cluster"
  }
  set orient [expr {$slot % 2 == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $orient} {
    fail "bank $index is [$inst getOrient], its pins must face the channel ($orient)"
  }
}
foreach cluster {0 1 2 3} {
  foreach pair {0 2} {
    set left [expr {4 * $cluster + $pair}]
    set right [expr {$left + 1}]
    if {![dict exists $banks $left] || ![dict exists $banks $right]} {
      continue
    }
    set gap [um [expr {[[[dict get $banks $right] getBBox] xMin] - [[[dict get $banks $left] getBBox] xMax]}]]
    if {$gap < 14.0 + 2 * $macro_halo - $tolerance} {
      fail [format "channel between banks %d and %d is %.2f um" $left $right $gap]
    }
  }
}
# DENSITY
# Standard-cell area over the free core, and over the channels between the
# banks of each pair, where the stations sit.
set channels {}
foreach cluster {0 1 2 3} {
  foreach pair {0 2} {
    set left [expr {4 * $cluster + $pair}]
    if {[dict exists $banks $left] && [dict exists $banks [expr {$left + 1}]]} {
      set left_box [[dict get $banks $left] getBBox]
      set right_box [[dict get $banks [expr {$left + 1}]] getBBox]
      lappend channels [list [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
    }
  }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
set channel_area 0.0
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set channel_area [expr {$channel_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}
set cell_area 0.0
set channel_cells 0.0
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  set area [expr {[um [$bbox getDX]] * [um [$bbox getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    set free_area [expr {$free_area - $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  foreach box $channels {
    lassign $box x0 y0 x1 y1
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set channel_cells [expr {$channel_cells + $area}]
    }
  }
}
puts [format "density: %.0f um2 of cells in %.0f um2 of free core, %.1f%%; channels %.0f um2 of %.0f um2, %.1f%%" \
  $cell_area $free_area [expr {100 * $cell_area / $free_area}] $channel_cells $channel_area [expr {100 * $channel_cells / $channel_area}]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "utilization: %.0f um2 of cells and macros in %.0f um2 of core, %.1f%%" \
  [expr {$cell_area + $core_area - $free_area}] $core_area [expr {100 * ($cell_area + $core_area - $free_area) / $core_area}]]

set band_x0 [expr {[$core xMin] + round((4 * $macro_width + 2 * $bank_channel) * $dbu)}]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $map_master && [$box xMin] < [$core xMax] - ($band_x0 - [$core xMin]) - round($tolerance * $dbu)} {
    fail "map [plain [$inst getName]] is not in the east band"
  }
  if {$master eq $snapshot_master && [um [expr {[$box xMax] - [$core xMin]}]] > $west_band_width + $tolerance} {
    fail "snapshot memory is not in the west band"
  }
}

# KEEP-OUTS
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin]
        && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]
        && [$area xMax] - [$box xMax] >= round($macro_halo * $dbu) - 1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro [plain [$inst getName]] has no keep-out"
  }
}
# Map pins keep the wider keep-out on their own side, and no map pin edge
# faces another across open space.
proc pin_side {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set box [$inst getBBox]
      return [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
    }
  }
}
set map_edges {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $map_master} {
    continue
  }
  set box [$inst getBBox]
  set side [pin_side $inst]
  set reach 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]
        && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set reach [expr {max($reach, $side eq "west" ? [$box xMin] - [$area xMin] : [$area xMax] - [$box xMax])}]
    }
  }
  if {$reach < round($map_pin_keepout * $dbu) - 1} {
    fail [format "map %s keeps %.2f um clear at its pins" [plain [$inst getName]] [um $reach]]
  }
  lappend map_edges [list $inst $side [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]]
}
foreach east_facing $map_edges {
  lassign $east_facing left left_side left_edge
  foreach west_facing $map_edges {
    lassign $west_facing right right_side right_edge
    set y0 [expr {max([[$left getBBox] yMin], [[$right getBBox] yMin])}]
    set y1 [expr {min([[$left getBBox] yMax], [[$right getBBox] yMax])}]
    if {$left_side ne "east" || $right_side ne "west" || $right_edge <= $left_edge || $y1 <= $y0} {
      continue
    }
    set between 0
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box xMin] >= $left_edge && [$box xMax] <= $right_edge && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set between 1
      }
    }
    if {!$between} {
      fail "pins of maps [plain [$left getName]] and [plain [$right getName]] face each other"
    }
  }
}

set soft 0
foreach blockage [$block getBlockages] {
  incr soft [$blockage isSoft]
}
if {$soft < 10} {
  fail "channel mouths: $soft soft blockages"
}

# PINS
set edges [dict create]
foreach {name edge patterns} $pin_groups {
  foreach pattern $patterns {
    dict set edges $pattern $edge
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  dict for {pattern side} $edges {
    if {[string match $pattern $name]} {
      set edge $side
    }
  }
  set placed [$bterm getFirstPinLocation]
  if {![lindex $placed 0]} {
    fail "pin $name is not placed"
    continue
  }
  lassign $placed found x y
  set distances [list \
    left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
    bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  if {$side ne $edge} {
    fail "pin $name is on the $side edge, not $edge"
  }
}

# SCAN CHAINS
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}
# The next flop of a chain is the one whose SI the net reaches, through the
# buffers and inverters that repair may have put on it.
proc next_flop {net} {
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net latched
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set ::lockups_passed $latched
        return $inst
      }
      if {[pass_through [$inst getMaster]]} {
        lappend nets [list [[$inst findITerm Y] getNet] $latched]
      } elseif {[is_lockup $inst]} {
        lappend nets [list [[$inst findITerm Q] getNet] 1]
      }
    }
  }
  return ""
}

# A lockup latch may stand where a chain passes from one clock to another.
proc is_lockup {inst} {
  global lockup_latch
  return [expr {[info exists lockup_latch] && [[$inst getMaster] getName] eq $lockup_latch}]
}

# Repair puts buffers, inverters (clock inverters too) and hold delay cells
# on chain nets.
proc pass_through {master} {
  set name [$master getName]
  return [expr {[string match {*BUF*} $name] || [string match {*INV*} $name] || [string match {HB*} $name]}]
}

# A chain must end on its output gate, or the trace stopped early.
proc reaches_output {net chain} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string map {\\ ""} [$inst getName]] eq "g_scan_out\[$chain\].u_gate.u_and"} {
        return 1
      }
      if {[pass_through [$inst getMaster]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_lockup $inst]} {
        lappend nets [[$inst findITerm Q] getNet]
      }
    }
  }
  return 0
}
set chain_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set clocks {}
  set ::lockups_passed 0
  set flop [expr {$net eq "NULL" ? "" : [next_flop $net]}]
  set last ""
  set last_port ""
  while {$flop ne "" && $length <= 10000} {
    incr length
    set last $flop
    set port [clock_port [[$flop findITerm CLK] getNet]]
    if {$port ni $clocks} {
      lappend clocks $port
    }
    if {$last_port ne "" && $port ne $last_port && !$::lockups_passed} {
      fail "chain $chain passes from $last_port to $port without a lockup latch"
    }
    set last_port $port
    set ::lockups_passed 0
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  puts "chain $chain: $length flops on $clocks"
  lappend chain_lengths $length
  if {$length == 0} {
    fail "chain $chain is not stitched"
  } elseif {$length > $scan_max_length} {
    fail "chain $chain holds $length flops"
  }
  if {[llength $clocks] > 1 && ![info exists lockup_latch]} {
    fail "chain $chain mixes clocks $clocks"
  }
  if {$last ne "" && ![reaches_output [[$last findITerm QN] getNet] $chain]} {
    fail "chain $chain stops after $length flops, short of its output"
  }
}

# Where the plan asks for balanced chains, each holds nearly as many flops as
# the longest.
if {[info exists scan_balance]} {
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  if {$shortest < (1.0 - $scan_balance) * $longest} {
    fail "chains hold $shortest to $longest flops, more than [expr {round(100 * $scan_balance)}]% apart"
  }
}

# LAYERS
set tech [ord::get_db_tech]
lassign [split $signal_layers -] low high
if {[[$tech findLayer $high] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
  fail "signals may route up to $high"
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  foreach layer {M8 M9} {
    if {$layer ni $layers} {
      fail "$supply has no straps on $layer"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "$supply pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
