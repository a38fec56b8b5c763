source [file join $::env(FLOW_DIR) settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

read_verilog $result_dir/synth.v
link_design rdc
read_sdc $constraint_dir/rdc_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
if {[llength $core_size]} {
  set core_height [lindex $core_size 1]
}
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_height * $core_aspect / $site_width))}]
if {[llength $core_size]} {
  set sites [expr {int(ceil([lindex $core_size 0] / $site_width))}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %d rows x %d sites" $cell_area $macro_area $rows $sites]

initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
align_routing_tracks

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# MACRO SIZES
set bank_lib [[ord::get_db] findMaster $bank_master]
set macro_width [expr {[$bank_lib getWidth] / double($dbu)}]
set bank_height [expr {[$bank_lib getHeight] / double($dbu)}]
set map_height [expr {[[[ord::get_db] findMaster $map_master] getHeight] / double($dbu)}]
set snapshot_height [expr {[[[ord::get_db] findMaster $snapshot_master] getHeight] / double($dbu)}]
set cluster_width [expr {4 * $macro_width + 2 * $bank_channel}]

proc site_x {x} {
  global core_x0 site_width
  return [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
}
proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# BANK CLUSTERS
# Cluster c holds banks 4c to 4c+3: 0 south-west, 1 south-east, 2 north-west,
# 3 north-east. Each is two facing pairs, the left bank of a pair mirrored so
# that both pin edges face the channel between them.
set south_y [snap $core_y0 $macro_y_grid]
if {$south_y < $core_y0} {
  set south_y [expr {$south_y + $macro_y_grid}]
}
set north_y [snap [expr {$core_y1 - $bank_height}] $macro_y_grid]
# Banks 1 and 2 of a cluster stand back to back and abut exactly; the other
# origins step on the site grid. A macro width is no whole number of sites,
# and snapping both banks of the middle pair left a 10 nm seam between them.
set east_x [site_x [expr {$core_x1 - $cluster_width}]]
set cluster_x [dict create 0 $core_x0 1 $east_x 2 $core_x0 3 $east_x]
set cluster_y [dict create 0 $south_y 1 $south_y 2 $north_y 3 $north_y]
set pair_x [expr {[site_x [expr {$core_x0 + $macro_width + $bank_channel}]] - $core_x0}]
set bank_offsets [list 0 $pair_x [expr {$pair_x + $macro_width}] \
  [expr {[site_x [expr {$core_x0 + 3 * $macro_width + 2 * $bank_channel}]] - $core_x0}]]
set bank_orients {MY R0 MY R0}

set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  if {![regexp {bank\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
    error "floorplan: no bank index in [$inst getName]"
  }
  set cluster [expr {$index / 4}]
  set slot [expr {$index % 4}]
  place_at $inst [expr {[dict get $cluster_x $cluster] + [lindex $bank_offsets $slot]}] [dict get $cluster_y $cluster] [lindex $bank_orients $slot]
  incr banks
}
if {$banks != 16} {
  error "floorplan: found $banks banks, expected 16"
}

# MIDDLE BAND
set band_y0 [expr {$south_y + $bank_height}]
set band_y1 $north_y
set band_middle [expr {($band_y0 + $band_y1) / 2}]

# Erasure maps east, replay copies on the hub side with their pins to the
# west and drain copies with their pins to the east. No two map pin edges face
# each other: replay1 faces the back of replay0 and drain0 the back of drain1
# across a routing gap, and replay1 and drain0 stand back to back.
set map_y [snap [expr {$band_middle - $map_height / 2}] $macro_y_grid]
# In a short band the lowest grid step inside it is taken.
while {$map_y < $band_y0} {
  set map_y [expr {$map_y + $macro_y_grid}]
}
if {$map_y + $map_height > $band_y1} {
  error [format "floorplan: the middle band is %.2f um high, too low for the erasure maps" [expr {$band_y1 - $band_y0}]]
}
# The slots step by a bank width, which is that of a map where both are
# 8.36 um wide. A design with wider banks sets map_own_width, so that the
# middle pair still stands back to back.
set map_step $macro_width
if {[info exists map_own_width] && $map_own_width} {
  set map_step [expr {[[[ord::get_db] findMaster $map_master] getWidth] / double($dbu)}]
}
set map_slots [dict create \
  replay0 [list $east_x R0] \
  replay1 [list [expr {$east_x + $map_step + $map_gap}] R0] \
  drain0  [list [expr {$east_x + 2 * $map_step + $map_gap}] MY] \
  drain1  [list [expr {$east_x + 3 * $map_step + 2 * $map_gap}] MY]]
set maps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $map_master} {
    continue
  }
  if {![regexp {\[(\d+)\].*u_emap_(replay|drain)} [string map {\\ {}} [$inst getName]] -> copy path]} {
    error "floorplan: no map copy in [$inst getName]"
  }
  lassign [dict get $map_slots $path$copy] x orient
  place_at $inst $x $map_y $orient
  incr maps
}

# Snapshot memory at the east end of the west band, pins towards ingest.
set west_x1 [expr {$core_x0 + $west_band_width}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $snapshot_master} {
    set y [snap [expr {$band_middle - $snapshot_height / 2}] $macro_y_grid]
    place_at $inst [site_x [expr {$west_x1 - $macro_width - $macro_halo}]] $y R0
  }
}

# KEEP-OUTS
set map_keepouts [dict create]
# A map pin edge keeps cells further off than the halo, so that each pin can
# be entered on M4 and lifted to M5 clear of the edge. An M5 obstruction
# along the edge keeps the router from dropping a via straight onto a pin,
# because its M4 enclosure would reach the supply bars 48 nm inside the map.
proc pin_side {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set box [$inst getBBox]
      return [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [to_dbu $macro_halo]
  set west $halo
  set east $halo
  if {[[$inst getMaster] getName] eq $map_master} {
    set side [pin_side $inst]
    set $side [to_dbu $map_pin_keepout]
    set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    set clearance [to_dbu $map_pin_via_clearance]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] [expr {$edge - $clearance}] [$box yMin] [expr {$edge + $clearance}] [$box yMax]
    dict set map_keepouts $inst [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $east}] [expr {[$box yMax] + $halo}]]
  }
  odb::dbBlockage_create $block [expr {[$box xMin] - $west}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $east}] [expr {[$box yMax] + $halo}]
}

# Rows are cut back over the map keep-outs as well, so that the map power
# grids may clear their core straps there.
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $row_x) / $pitch}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient $direction $left_sites $pitch
    }
    set right_x [expr {$row_x + (($x1 - $row_x + $pitch - 1) / $pitch) * $pitch}]
    set right_sites [expr {([$box xMax] - $right_x) / $pitch}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_x $row_y $orient $direction $right_sites $pitch
    }
  }
}
dict for {inst box} $map_keepouts {
  cut_rows_in {*}$box
}

# CHANNEL MOUTHS AND REGIONS
source [file join $::env(FLOW_DIR) regions.tcl]

dict for {name boxes} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  dict set region_groups $name $group
}
# Gates carry no unit in their names; synthesis lists the unit of each cell,
# taken from the registers that its logic feeds.
set cell_units [dict create]
set unit_file [open $result_dir/synth_units.txt]
while {[gets $unit_file line] >= 0} {
  lassign $line name unit
  if {[dict exists $unit_regions $unit]} {
    dict set cell_units $name $unit
  }
}
close $unit_file
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![[$inst getMaster] isBlock] && [dict exists $cell_units $name]} {
    [dict get $region_groups [dict get $unit_regions [dict get $cell_units $name]]] addInst $inst
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# A layout that names a pin source copies every pin from that abstract.
# Release 1.0 names none and spreads its pin groups over their edges.
if {[info exists pin_source]} {
  # Every signal pin takes the layer and shape that it has in the 1.2 layout,
  # read from the committed 1.2 abstract, so that the design fits the same
  # slot of the channel top.
  set pin_file [open $pin_source]
  set pin_name ""
  set pin_layer ""
  set source_size {}
  set source_pins {}
  foreach line [split [read $pin_file] \n] {
    if {[regexp {^  SIZE (\S+) BY (\S+) ;} $line -> width height]} {
      set source_size [list $width $height]
    } elseif {[regexp {^  PIN (\S+)$} $line -> name]} {
      set pin_name $name
    } elseif {[regexp {^  END } $line]} {
      set pin_name ""
    } elseif {$pin_name ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      set pin_layer $layer
    } elseif {$pin_name ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      lappend source_pins [list $pin_name $pin_layer $x0 $y0 $x1 $y1]
    }
  }
  close $pin_file

  # In a smaller outline each pin keeps its edge, layer and shape, and its
  # offset from the middle of the edge shrinks with the edge. It is then put on
  # the nearest free track of its layer past the pin before it, so that the
  # order along every edge stays that of 1.2.
  if {$pin_respread} {
    lassign $source_size source_width source_height
    set die [$block getDieArea]
    set die_width [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]
    set edge_pins [dict create]
    foreach pin $source_pins {
      lassign $pin name layer x0 y0 x1 y1
      if {[$block findBTerm $name] eq "NULL"} {
        continue
      }
      set distances [list left $x0 right [expr {$source_width - $x1}] bottom $y0 top [expr {$source_height - $y1}]]
      set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      set along [expr {$edge in {top bottom} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
      dict lappend edge_pins $edge [list $along $name]
    }
    set pin_places [dict create]
    dict for {edge pins} $edge_pins {
      set vertical [expr {$edge in {top bottom}}]
      set source_length [expr {$vertical ? $source_width : $source_height}]
      set length [expr {$vertical ? $die_width : $die_height}]
      set scale [expr {$length / $source_length}]
      set last ""
      foreach pin [lsort -real -index 0 $pins] {
        lassign $pin along name
        set layer [lindex [lsearch -exact -inline -index 0 $source_pins $name] 1]
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        lassign [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
        set target [to_dbu [expr {$length / 2 + ($along - $source_length / 2) * $scale}]]
        set track [expr {round(($target - $origin) / double($step))}]
        if {$last ne "" && $track <= $last} {
          set track [expr {$last + 1}]
        }
        if {$track < 0 || $track >= $count} {
          error "floorplan: pin $name falls off the $edge edge"
        }
        set last $track
        dict set pin_places $name [expr {$origin + $track * $step}]
      }
    }
  }

  set placed_pins 0
  foreach pin $source_pins {
    lassign $pin name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      continue
    }
    if {[llength [$bterm getBPins]]} {
      error "floorplan: pin $name has more than one shape in $pin_source"
    }
    set bpin [odb::dbBPin_create $bterm]
    if {$pin_respread} {
      set centre [dict get $pin_places $name]
      set pin_width [expr {[to_dbu $x1] - [to_dbu $x0]}]
      set pin_height [expr {[to_dbu $y1] - [to_dbu $y0]}]
      set distances [list left $x0 right [expr {$source_width - $x1}] bottom $y0 top [expr {$source_height - $y1}]]
      switch [lindex [lsort -real -stride 2 -index 1 $distances] 0] {
        top {set box [list [expr {$centre - $pin_width / 2}] [expr {[$die yMax] - $pin_height}] [expr {$centre + $pin_width / 2}] [$die yMax]]}
        bottom {set box [list [expr {$centre - $pin_width / 2}] [$die yMin] [expr {$centre + $pin_width / 2}] [expr {[$die yMin] + $pin_height}]]}
        left {set box [list [$die xMin] [expr {$centre - $pin_height / 2}] [expr {[$die xMin] + $pin_width}] [expr {$centre + $pin_height / 2}]]}
        right {set box [list [expr {[$die xMax] - $pin_width}] [expr {$centre - $pin_height / 2}] [$die xMax] [expr {$centre + $pin_height / 2}]]}
      }
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
    } else {
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    }
    $bpin setPlacementStatus PLACED
    incr placed_pins
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
      error "floorplan: pin [$bterm getName] is not in $pin_source"
    }
  }
  puts "floorplan: $placed_pins pins placed from $pin_source"
} else {
  set die [$block getDieArea]
  set die_width [expr {[$die dx] / double($dbu)}]
  set die_height [expr {[$die dy] / double($dbu)}]
  set edge_count [dict create]
  foreach {name edge patterns} $pin_groups {
    dict incr edge_count $edge
  }
  set edge_start [dict create]
  foreach {name edge patterns} $pin_groups {
    set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
    set share [expr {$length * $pin_spread / [dict get $edge_count $edge]}]
    if {![dict exists $edge_start $edge]} {
      dict set edge_start $edge [expr {$length * (1 - $pin_spread) / 2}]
    }
    set start [dict get $edge_start $edge]
    set_io_pin_constraint -pin_names [get_ports $patterns] -region [format "%s:%.2f-%.2f" $edge $start [expr {$start + $share}]]
    dict set edge_start $edge [expr {$start + $share}]
  }
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks
}

write_db $result_dir/2_1_floorplan.odb
report_design_area
