source [file join $::env(FLOW_DIR) settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $result_dir/3_1_scan.odb
read_sdc $constraint_dir/rdc_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
aim_at_signoff

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# The scan placement is the start, so the chains stitched on it stay short.
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement

# SPARE CELLS
# Each set stands at the centre of its unit's registers, in the unit's region.
# Inputs are tied low and outputs left open, and the flops have their clock
# tied too, so that a later fix joins them by metal alone. Release 1.0 was
# placed without spares and its ECOs add their own.
if {[info exists spare_units]} {
  set block [ord::get_db_block]
  set spare_count 0
  foreach {unit pattern} $spare_units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set group NULL
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        set group [$inst getGroup]
      }
    }
    if {$count == 0} {
      error "place: no registers match $pattern"
    }
    set centre [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] spare_${unit}_tie]
    set tie_net [odb::dbNet_create $block spare_${unit}_low]
    [$tie findITerm L] connect $tie_net
    set unit_spares [list $tie]
    foreach {master copies} $spare_set {
      set kind [string tolower [lindex [split $master x] 0]]
      for {set index 0} {$index < $copies} {incr index} {
        set spare [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${unit}_${kind}_$index]
        foreach iterm [$spare getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend unit_spares $spare
      }
    }
    foreach spare $unit_spares {
      $spare setLocation {*}$centre
      $spare setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $spare
      }
    }
    incr spare_count [llength $unit_spares]
    puts "place: spare set $unit beside $count registers"
  }
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  puts "place: $spare_count spare cells"
}

# DESIGN RULES
# scan_en reaches every scan flop and is buffered here like any other net;
# set_case_analysis would otherwise leave it whole.
repair_design -case_ports
detailed_placement

# SETUP
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $result_dir/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $result_dir/3_place_paths.rpt
report_failing_endpoints $result_dir/3_place_failing.tsv

write_db $result_dir/3_place.odb
write_def $result_dir/3_place.def
write_verilog $result_dir/3_place.v
