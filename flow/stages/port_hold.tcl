# {pin early late} of each rising-edge register of the clock in one scene;
# macros and clock gates are no sinks of the tree and are left out.
proc clock_sink_arrivals {clock scene} {
  set block [ord::get_db_block]
  set head "($clock ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend arrivals [list $pin $early $late]
    }
  }
  return $arrivals
}

# {pin early} of the register nearest the mean of early and late arrivals.
proc nearest_to_mean {arrivals} {
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {expr {([lindex $item 1] + [lindex $item 2]) / 2}}]] / [llength $arrivals]}]
  set nearest ""
  foreach item $arrivals {
    lassign $item pin early late
    set gap [expr {abs(($early + $late) / 2 - $mean)}]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $pin $early]
    }
  }
  return [lrange $nearest 1 2]
}

proc port_early_arrival {clock port scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $port]
  if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):" $text -> early]} {
    error "port hold: no rising arrival of $clock at [get_full_name $port]"
  }
  return $early
}

# Sets the minimum delay of the inputs of each clock, {clock patterns}, in
# the current mode, as sign-off times it: from the register nearest each
# corner's mean clock arrival, with the early derate on its clock path. The
# constraints are read before any parasitics exist and may have picked a
# macro clock pin, which arrives up to 15 ps after the registers at FF. The
# fast corner's register becomes the reference pin, and the delay is offset
# where the slow corner's register would read earlier, so that neither
# corner reads hold better than sign-off. The scenes are given slow first.
proc hold_inputs_as_signoff {inputs scenes} {
  dict for {clock patterns} $inputs {
    set ports [get_ports $patterns]
    set references [dict create]
    foreach scene $scenes {
      dict set references $scene [nearest_to_mean [clock_sink_arrivals $clock $scene]]
    }
    set reference [lindex [dict get $references [lindex $scenes end]] 0]
    set_input_delay -clock $clock -reference_pin $reference -min 0 $ports

    set offset ""
    foreach scene $scenes {
      lassign [dict get $references $scene] pin early
      set reading [port_early_arrival $clock [lindex $ports 0] $scene]
      set scene_offset [expr {$early - $reading}]
      puts [format "port hold: %s %s, sign-off reference %s early %.2f ps, stage reading %.2f ps, offset %+.2f ps" \
        $clock $scene [get_full_name $pin] $early $reading $scene_offset]
      if {$offset eq "" || $scene_offset < $offset} {
        set offset $scene_offset
      }
    }
    set_input_delay -clock $clock -reference_pin $reference -min $offset $ports
    puts [format "port hold: %s inputs from %s at %+.2f ps minimum delay" $clock [get_full_name $reference] $offset]
  }
}

# Least hold slack from each of these inputs at each corner, in ps.
proc report_port_hold {file} {
  global port_hold_signoff
  set table [open $file w]
  puts $table "corner\tport\thold_slack_ps"
  foreach corner {slow fast} {
    foreach port [get_ports [concat {*}[dict values $port_hold_signoff]]] {
      set paths [find_timing_paths -from $port -path_delay min -scenes $corner]
      if {[llength $paths]} {
        puts $table [format "%s\t%s\t%.2f" $corner [get_full_name $port] [get_property [lindex $paths 0] slack]]
      }
    }
  }
  close $table
}
