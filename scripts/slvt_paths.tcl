# Usage: RESULT_DIR=LAYOUT FLOW_DIR=flow/rdc1200 SLVT_SPEF=SS.spef
#   SLVT_UNITS=UNITS [SLVT_MODE=func|shift] [SLVT_LIST=FILE]
#   openroad -exit scripts/slvt_paths.tcl
# UNITS is the unit file that scripts/unit_cells.py writes for final.v.
source [file join $::env(FLOW_DIR) settings.tcl]
set mode [expr {[info exists ::env(SLVT_MODE)] ? $::env(SLVT_MODE) : "func"}]
set spef $::env(SLVT_SPEF)
set unit_file $::env(SLVT_UNITS)
set recover_above 50.0
set path_count 500
set shown_paths 12

# The figures mean nothing without the extracted wires, so a missing SPEF or
# unit file stops the run before the layout is read.
foreach {label file} [list parasitics $spef units $unit_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "slvt_paths: no $label at $file"
    exit 1
  }
}
set_thread_count 4

# LIBRARIES AND LAYOUT
source [file join [file dirname [info script]] .. flow stages libraries.tcl]
read_def $result_dir/final.def
set block [ord::get_db_block]

# UNITS
set rows {u_ingest ingest u_xbar xbar u_predictor predictor u_replay replay u_relock relock
  u_drain drain u_regs {regs, apb_bridge} u_apb_bridge {regs, apb_bridge}}
set row_order {ingest xbar predictor replay relock drain {regs, apb_bridge} other}
set unit_of [dict create]
set handle [open $unit_file]
while {[gets $handle line] >= 0} {
  set split [string last " " $line]
  set unit [string range $line [expr {$split + 1}] end]
  dict set unit_of [string range $line 0 [expr {$split - 1}]] [expr {[dict exists $rows $unit] ? [dict get $rows $unit] : "other"}]
}
close $handle

# SLVT CELLS
# Cells are counted as the clock report counts them for the SLVT share:
# core cells, without fill, taps, ties and macros. Tree buffers are told
# apart by the names that the tree builder gives them.
set block_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr block_cells
  }
}
set slvt {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ *_SL"] {
  if {![string match FILLER* [get_property $cell ref_name]]} {
    lappend slvt [get_full_name $cell] $cell
  }
}
if {[llength $slvt] == 0} {
  puts "slvt_paths: no SLVT cells among the $block_cells cells of $result_dir/final.def"
  exit 1
}
foreach row $row_order {
  dict set by_unit $row {cells 0 tree 0 slack_over 0 slack_under 0 unconstrained 0}
}
set tree_cells {}
set data_cells {}
foreach {name cell} $slvt {
  if {![dict exists $unit_of $name]} {
    puts "slvt_paths: $name is not in $unit_file"
    exit 1
  }
  set row [dict get $unit_of $name]
  dict set unit_cells $name $row
  dict with by_unit $row { incr cells }
  if {[regexp {^(clkbuf_|macro_clock_buffer_)} $name]} {
    dict with by_unit $row { incr tree }
    lappend tree_cells $name $cell
  } else {
    lappend data_cells $name $cell
  }
}
puts [format "slvt_paths: %d SLVT cells of %d (%.1f%%), %d of them in the clock tree" \
  [expr {[llength $slvt] / 2}] $block_cells [expr {50.0 * [llength $slvt] / $block_cells}] [expr {[llength $tree_cells] / 2}]]

# LVT MASTERS
# Every SLVT master has an LVT master of the same function, size and pins.
set missing 0
foreach {name cell} $slvt {
  set lvt [regsub {_SL$} [get_property $cell ref_name] _L]
  if {[llength [get_lib_cells -quiet */$lvt]] == 0} {
    puts "slvt_paths: no LVT master $lvt for $name"
    incr missing
  }
}
if {$missing} {
  exit 1
}

# PARASITICS AND CONSTRAINTS
read_spef $spef
set ::clock_tree_built 1
read_sdc $constraint_dir/rdc_$mode.sdc
set_propagated_clock [all_clocks]
report_parasitic_annotation

proc summary {label} {
  set wns 1e30
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    set wns [expr {min($wns, [get_property $path_end slack])}]
  }
  set tns 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path_end slack]}]
    incr failing
  }
  puts [format "slvt_paths: %-26s setup WNS %+7.1f ps, TNS %9.1f ps, %5d failing endpoints" $label $wns $tns $failing]
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  string range $name 0 [expr {[string last / $name] - 1}]
}

# WORST PATHS WITH SLVT CELLS
summary "$mode, SLVT as built"
set held {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  set on_path 0
  set stages 0
  set seen {}
  foreach point [get_property $path_end points] {
    set inst [instance_of [get_property $point pin]]
    if {$inst eq "" || [dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    incr stages
    if {[dict exists $unit_cells $inst]} {
      incr on_path
    }
  }
  if {$on_path} {
    set end_pin [get_property $path_end endpoint]
    lappend held [list [get_full_name $end_pin] [get_full_name [get_property $path_end startpoint]] \
      [get_property $path_end slack] $on_path $stages]
  }
}

# SLACK THROUGH EACH SLVT CELL
# A cell's slack is the worst setup slack of any path through any of its
# pins but the clock pin, so a flop counts its launch and its capture paths.
# A flop's clock pin is left out, because in shift the gated clocks give it
# slacks of the clock network that no data path has.
proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set name [get_full_name $pin]
    if {[string range $name [expr {[string last / $name] + 1}] end] eq "CLK"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && [string is double $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set list_file [expr {[info exists ::env(SLVT_LIST)] ? $::env(SLVT_LIST) : ""}]
if {$list_file ne ""} {
  set listing [open $list_file w]
}
foreach {name cell} $data_cells {
  set worst [cell_slack $cell]
  set row [dict get $unit_cells $name]
  if {$worst >= 1e20} {
    dict with by_unit $row { incr unconstrained }
  } elseif {$worst > $recover_above} {
    dict with by_unit $row { incr slack_over }
  } else {
    dict with by_unit $row { incr slack_under }
  }
  if {$list_file ne ""} {
    puts $listing [format "%s\t%s\t%s" $name $row [expr {$worst >= 1e20 ? "none" : [format %.1f $worst]}]]
  }
}
if {$list_file ne ""} {
  close $listing
}

puts [format "%-18s %7s %7s %9s %9s %9s" unit SLVT tree "<= 50 ps" "> 50 ps" untimed]
set totals {0 0 0 0 0}
foreach row $row_order {
  set values [lmap key {cells tree slack_under slack_over unconstrained} { dict get $by_unit $row $key }]
  set totals [lmap total $totals value $values { expr {$total + $value} }]
  puts [format "%-18s %7d %7d %9d %9d %9d" $row {*}$values]
}
puts [format "%-18s %7d %7d %9d %9d %9d" total {*}$totals]

# SWAP TO LVT
# Masters are swapped in place: the nets keep their extracted wires, and the
# new pin capacitances and delays come from the LVT library.
set before [dict create]
foreach path $held {
  dict set before [lindex $path 0] [lindex $path 2]
}
foreach {name cell} $data_cells {
  replace_cell $cell [regsub {_SL$} [get_property $cell ref_name] _L]
}
summary "$mode, data cells LVT"

puts [format "%-52s %-52s %4s %5s %8s %8s" endpoint startpoint SLVT cells "SLVT ps" "LVT ps"]
# One row for each endpoint register, at its worst bit.
set shown {}
foreach path $held {
  lassign $path end start slack on_path stages
  set register [regsub -all {\[[0-9]+\]} $end {[*]}]
  if {[dict exists $shown $register] || [dict size $shown] == $shown_paths} {
    continue
  }
  dict set shown $register 1
  set after [get_property [sta::find_pin $end] slack_max]
  puts [format "%-52s %-52s %4d %5d %+8.1f %+8.1f" $register $start $on_path $stages $slack $after]
}
set turned 0
foreach path $held {
  set end [lindex $path 0]
  if {[lindex $path 2] >= 0 && [get_property [sta::find_pin $end] slack_max] < 0} {
    incr turned
  }
}
puts "slvt_paths: $turned of the [llength $held] worst endpoints with SLVT on their paths fail with LVT"

foreach {name cell} $tree_cells {
  replace_cell $cell [regsub {_SL$} [get_property $cell ref_name] _L]
}
summary "$mode, tree LVT too"
foreach {name cell} $tree_cells {
  replace_cell $cell [regsub {_L$} [get_property $cell ref_name] _SL]
}

# CELLS THAT CAN GO TOGETHER
# A data cell whose paths all keep positive slack with every data cell at
# LVT can take LVT whatever the others take, to first order, because the
# others only speed up when they go back to SLVT.
set kept 0
foreach row $row_order {
  dict set safe $row 0
}
set back {}
foreach {name cell} $data_cells {
  if {[cell_slack $cell] >= 0} {
    dict incr safe [dict get $unit_cells $name]
  } else {
    lappend back $cell
  }
}
# Slacks are all read before any swap, so that the timing is updated once.
foreach cell $back {
  replace_cell $cell [regsub {_L$} [get_property $cell ref_name] _SL]
  incr kept
}
puts "slvt_paths: [expr {[llength $data_cells] / 2 - $kept}] data cells keep positive slack with all at LVT, $kept go back to SLVT"
puts [join [lmap row $row_order { format "%s %d" $row [dict get $safe $row] }] ", "]
summary "$mode, those cells LVT"
