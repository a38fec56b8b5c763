# Usage: LAYOUT_DEF=LAYOUT.def [FLOW_DIR=flow/GRADE] openroad -exit scripts/clock_report.tcl
set def_file $::env(LAYOUT_DEF)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir [file normalize $::env(FLOW_DIR)]
}
set ::env(RESULT_DIR) [file dirname $def_file]
source $flow_dir/settings.tcl
# A design of the shared grade flow keeps only its settings; the library
# list is that of flow/grade.
if {[file exists $flow_dir/libraries.tcl]} {
  source $flow_dir/libraries.tcl
} else {
  source [file normalize [file join [file dirname [info script]] .. flow grade libraries.tcl]]
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $constraint_dir/rdc_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# PARASITICS
# Routed wires are extracted; a placed layout falls back on estimates with
# the clock wires on the trunk layer.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef_file [file join $result_dir clock_report.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

set failures 0
proc judge {name value limit unit} {
  global failures
  if {$value > $limit} {
    puts [format "FAIL %-16s %8.1f %s, target %s" $name $value $unit $limit]
    incr failures
  } else {
    puts [format "PASS %-16s %8.1f %s, target %s" $name $value $unit $limit]
  }
}

# CLOCK ARRIVALS
# Late arrivals of the rising edge at every flop and macro clock pin of clk at
# the slow corner. Clock gates are taken out, since they are meant to be
# clocked ahead of their registers.
set arrivals {}
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
  set cell [[get_cells -of_objects $pin] cell]
  if {[string match ICG* [get_name $cell]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
puts "clk: [llength $arrivals] clock pins, earliest $earliest_pin, latest $latest_pin"
judge "clk skew" [expr {$latest - $earliest}] $clock_skew_target ps
judge "clk insertion" $latest $clock_insertion_target ps

# VT MIX
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
judge "SLVT share" [expr {100.0 * $slvt / $cells}] [format %g [expr {100 * $slvt_share_limit}]] %
puts "cells $cells, SLVT $slvt"

if {$failures} {
  puts "clock report: $failures target(s) missed"
  exit 1
}
puts "clock report: all targets met"
