# Usage: GAP_DB=LAYOUT.def GAP_SPEF=X.spef GAP_SDC=X.sdc GAP_OUT=FILE [GAP_CORNER=FF] openroad -exit scripts/gap_report.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
set corner SS
if {[info exists ::env(GAP_CORNER)]} {
  set corner $::env(GAP_CORNER)
}
set path_delay [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $path_delay]
set path_file [file rootname $::env(GAP_OUT)].paths
if {[info exists ::env(GAP_PATHS)]} {
  set path_file $::env(GAP_PATHS)
}

# LIBRARIES
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    # The fast corner has two SIMPLE views of RVT. The older one is taken, as
    # in sign-off.
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# LAYOUT
# A database written by another program may carry a newer schema than this
# timer reads, so the layout can also be given as DEF.
if {[file extension $::env(GAP_DB)] eq ".def"} {
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $lef_dir/$macro.lef
  }
  read_def $::env(GAP_DB)
} else {
  read_db $::env(GAP_DB)
}

# CONSTRAINTS
# The constraints take their port budgets from the clock arrivals of this
# layout, so they are sourced from the project root after the parasitics,
# which are then read again because the timer keeps the nets it reduced first.
read_spef $::env(GAP_SPEF)
set ::clock_tree_built 1
set constraints [file normalize $::env(GAP_SDC)]
set here [pwd]
cd $root
source $constraints
cd $here
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(GAP_SPEF)

# CLASSIFICATION
proc is_port {pin} {
  expr {[string first / [get_full_name $pin]] < 0}
}

proc is_macro {pin} {
  if {[is_port $pin]} {
    return 0
  }
  string match fake* [get_property [$pin instance] ref_name]
}

proc unit_of {pin} {
  if {[is_port $pin]} {
    return port
  }
  regsub {\[[0-9]+\]$} [lindex [split [get_full_name [$pin instance]] .] 0] {} unit
  return $unit
}

proc kind_of {start end} {
  if {[is_port $end]} {
    return "output port"
  }
  if {[is_port $start]} {
    return "input port"
  }
  if {[is_macro $start] || [is_macro $end]} {
    return macro
  }
  return "register to register"
}

# Endpoints of one register bus or port bus share a group, so the list of
# worst paths is not filled by the bits of one bus.
proc group_of {pin} {
  if {[is_port $pin]} {
    set name [get_full_name $pin]
  } else {
    set name [get_full_name [$pin instance]]
  }
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {_[0-9]+_} $name {_*_} name
  return $name
}

# PATH FIGURES
proc ps {time} {
  format %.1f [sta::time_sta_ui $time]
}

# Delay of each stage of a path after its launch, split into cell and wire,
# with the arrival at the startpoint and the count of logic stages.
proc path_split {path} {
  set cell 0.0
  set wire 0.0
  set stages 0
  set first ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq ""} {
      set first $arrival
    } else {
      set step [expr {$arrival - $previous}]
      if {![is_port $pin] && [get_property $pin direction] eq "output"} {
        set cell [expr {$cell + $step}]
        incr stages
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous $arrival
  }
  list $stages $first $cell $wire
}

# WORST PATH
# A path found here is gone after the next search or report, so every
# figure is taken from it before the timer is asked anything else.
set worst [lindex [find_timing_paths -path_delay $path_delay -sort_by_slack] 0]
set worst_slack [get_property $worst slack]
set worst_start [get_full_name [get_property $worst startpoint]]
set worst_end [get_full_name [get_property $worst endpoint]]

# FAILING ENDPOINTS
# The paths come sorted by slack, so the first path of each endpoint group
# is its worst.
set paths [find_timing_paths -path_delay $path_delay -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0 -sort_by_slack]
set failing {}
set leaders {}
set group_sizes [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} continue
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set kind [kind_of $start $end]
  lappend failing [list $slack [unit_of $end] $kind [get_full_name $end] [get_full_name $start]]

  set group [group_of $end]
  dict incr group_sizes $group
  if {[dict get $group_sizes $group] > 1 || [llength $leaders] == 20} continue
  lappend leaders [list $group $slack $kind {*}[path_split $path] \
    [ps [$path target_clk_delay]] [ps [$path clk_skew]] [ps [$path margin]] $start $end]
}
unset paths

# SUMMARY
proc add_to {table_name key slack} {
  upvar $table_name table
  if {![dict exists $table $key]} {
    dict set table $key [list 0 0.0 0.0]
  }
  lassign [dict get $table $key] count worst total
  dict set table $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}

set by_unit [dict create]
set by_kind [dict create]
foreach entry $failing {
  lassign $entry slack unit kind
  add_to by_unit $unit $slack
  add_to by_kind $kind $slack
}

set out [open $::env(GAP_OUT) w]
puts $out "corner\t$corner"
puts $out "check\t$check"
puts $out "clk_period\t[format %.1f [get_property [get_clocks clk] period]]"
puts $out "wns\t[ps [sta::worst_slack_cmd $path_delay]]"
puts $out "tns\t[ps [sta::total_negative_slack_cmd $path_delay]]"
puts $out "worst_path\t[format %.1f $worst_slack]\t$worst_start\t$worst_end"
puts $out "failing_endpoints\t[llength $failing]"

foreach {title table} [list UNIT $by_unit KIND $by_kind] {
  puts $out "\n# BY $title"
  puts $out "[string tolower $title]\tcount\twns\ttns"
  foreach key [lsort [dict keys $table]] {
    lassign [dict get $table $key] count worst total
    puts $out "$key\t$count\t[format %.1f $worst]\t[format %.1f $total]"
  }
}

# WORST GROUPS
# The timer gives the capture latency and the skew, which counts the launch
# latency, the pessimism given back on the common part of the tree and the
# uncertainty. The last two are read from the report, and the launch latency
# follows. The clock cost is what the tree takes from the period (launch
# minus capture minus the pessimism given back), and the launch delay is the
# clock to output delay of the launching register or the budget of an input
# port.
puts $out "\n# WORST GROUPS"
puts $out [join {group endpoints slack kind stages launch_clock capture_clock crpr clock_cost launch_delay logic_cell wire library_check startpoint endpoint} \t]
set detail [open $path_file w]
foreach leader $leaders {
  lassign $leader group slack kind stages first cell wire capture skew margin start end
  set count [dict get $group_sizes $group]
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -from $start -to $end -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
  set report [sta::redirect_string_end]
  puts $detail "# $group ($count endpoints)"
  puts $detail $report

  if {![regexp {(-?[0-9.]+) +-?[0-9.]+ +clock uncertainty} $report -> uncertainty]} {
    error "no clock uncertainty in the report of [get_full_name $end]"
  }
  set crpr 0.0
  regexp {(-?[0-9.]+) +-?[0-9.]+ +clock reconvergence pessimism} $report -> crpr
  set launch [expr {$skew + $capture + $crpr + $uncertainty}]
  set clock_cost [expr {$launch - $capture - $crpr}]
  set launch_delay [expr {$first - $launch}]
  puts $out [join [list $group $count [format %.1f $slack] $kind $stages \
    [format %.1f $launch] $capture [format %.1f $crpr] [format %.1f $clock_cost] \
    [format %.1f $launch_delay] [format %.1f $cell] [format %.1f $wire] $margin \
    [get_full_name $start] [get_full_name $end]] \t]
}
close $detail

puts $out "\n# FAILING ENDPOINTS"
puts $out [join {slack unit kind endpoint startpoint} \t]
foreach entry [lsort -real -index 0 $failing] {
  lassign $entry slack unit kind end_name start_name
  puts $out "[format %.1f $slack]\t$unit\t$kind\t$end_name\t$start_name"
}
close $out
