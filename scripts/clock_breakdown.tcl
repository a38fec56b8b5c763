# Usage: LAYOUT_DEF=LAYOUT.def [CLOCK_SPEF=FILE.spef] openroad -exit scripts/clock_breakdown.tcl
set def_file $::env(LAYOUT_DEF)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow rdc]]
set ::env(RESULT_DIR) [file dirname $def_file]
source $flow_dir/settings.tcl
source [file normalize [file join [file dirname [info script]] .. flow stages libraries.tcl]]
read_def $def_file

set ::clock_tree_built 1
read_sdc $constraint_dir/rdc_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set clock_net [[$block findBTerm clk] getNet]
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] core_x0 core_y0 core_x1 core_y1

# CLOCK PATH OF A SINK
# Walks from a clock pin up to the port and returns the clock gate met on the
# way (or "free") and the number of buffers and inverters passed.
proc trace_sink {iterm} {
  global clock_net
  set gate free
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $gate $depth undriven]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq "free"} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      incr depth
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        return [list $gate $depth [$inst getName]]
      }
      set net [$input getNet]
    }
  }
  return [list $gate $depth ok]
}

# ARRIVALS BY GATE
set rows {}
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_name [$cell cell]]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  lassign [trace_sink $iterm] gate depth status
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "flop"}]
  lappend rows [list $arrival $gate $depth $x $y $kind [$inst getName]]
}
set rows [lsort -real -index 0 $rows]
set earliest [lindex $rows 0 0]
set latest [lindex $rows end 0]
puts [format "sinks %d, earliest %.1f ps, latest %.1f ps, skew %.1f ps" [llength $rows] $earliest $latest [expr {$latest - $earliest}]]

proc summary {title key_index rows} {
  puts "\n$title"
  puts [format "%-36s %6s %8s %8s %8s %8s" group sinks min mean max spread]
  set groups [dict create]
  foreach row $rows {
    dict lappend groups [lindex $row $key_index] [lindex $row 0]
  }
  foreach key [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $key]]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f" $key [llength $values] [lindex $values 0] \
      [expr {$sum / [llength $values]}] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }
}

summary "BY CLOCK GATE" 1 $rows
summary "BY BUFFER DEPTH FROM THE PORT" 2 $rows
summary "BY KIND" 5 $rows

# Regions are a 4 x 3 grid over the core, named by column and row from the
# south-west corner.
set region_rows {}
foreach row $rows {
  lassign $row arrival gate depth x y
  set column [expr {min(3, int(4 * ($x - $core_x0 / $dbu) / (($core_x1 - $core_x0) / $dbu)))}]
  set line [expr {min(2, int(3 * ($y - $core_y0 / $dbu) / (($core_y1 - $core_y0) / $dbu)))}]
  lappend region_rows [lreplace $row 1 1 "column $column row $line"]
}
summary "BY REGION" 1 $region_rows

# HISTOGRAM
puts "\nARRIVAL HISTOGRAM (10 ps bins)"
set bins [dict create]
foreach row $rows {
  dict incr bins [expr {int([lindex $row 0] / 10) * 10}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "%4d-%4d ps %6d" $bin [expr {$bin + 10}] [dict get $bins $bin]]
}

puts "\nEARLIEST AND LATEST SINKS"
foreach row [concat [lrange $rows 0 9] [lrange $rows end-9 end]] {
  lassign $row arrival gate depth x y kind name
  puts [format "%8.1f ps  depth %2d  %-28s (%6.1f, %6.1f)  %s %s" $arrival $depth $gate $x $y $kind $name]
}

puts "\nCLOCK PATH OF THE LATEST SINK"
report_clock_latency -include_internal_latency 2>/dev/null
