# Usage: LAYOUT_DEF=LAYOUT.def [FLOW_DIR=flow/CONFIG] openroad -exit scripts/clock_report.tcl
set def_file $::env(LAYOUT_DEF)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow rdc]]
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir [file normalize $::env(FLOW_DIR)]
}
set ::env(RESULT_DIR) [file dirname $def_file]
source $flow_dir/settings.tcl
source [file normalize [file join [file dirname [info script]] .. flow stages libraries.tcl]]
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

# MACRO CLOCK PINS
# Each SRAM clock pin beside the flops that drive its inputs, found through
# buffers and inverters, so that a macro clock that comes late or early
# against its own station shows here. A write clock launches nothing, so the
# skew above leaves it out, and it is listed here with the read clocks.
# Timing repair can put seven buffers and inverters between a station flop
# and the macro, so the trace goes up to 16 cells deep.
proc station_flops_of {inst} {
  set flops {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {[$cell findITerm SE] ne "NULL" && [$cell findITerm GCLK] eq "NULL"} {
        lappend flops [$cell getName]
        break
      }
      set inputs [lmap pin [$cell getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {set pin} else continue
      }]
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [lsort -unique $flops]
}

puts [format "%-52s %8s %8s %8s %8s %6s" "macro clock pin" arrival "flop min" "flop max" offset flops]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set flop_arrivals {}
  foreach flop [station_flops_of $inst] {
    set arrival [get_property [get_pins $flop/CLK] arrival_max_rise]
    if {$arrival ne ""} {
      lappend flop_arrivals $arrival
    }
  }
  set master_of_inst [$inst getMaster]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set port [get_lib_pins */[$master_of_inst getName]/[get_property $pin lib_pin_name]]
    if {![get_property [lindex $port 0] is_clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [llength $flop_arrivals] == 0} {
      puts "FAIL macro clock pin [get_full_name $pin] has no arrival or no station flops"
      incr failures
      continue
    }
    set flop_arrivals [lsort -real $flop_arrivals]
    set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / double([llength $flop_arrivals])}]
    puts [format "%-52s %8.1f %8.1f %8.1f %+8.1f %6d" [get_full_name $pin] $arrival [lindex $flop_arrivals 0] [lindex $flop_arrivals end] [expr {$arrival - $mean}] [llength $flop_arrivals]]
  }
}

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
