# Usage: RESULT_DIR=build/rdc-lowpower FLOW_DIR=flow/rdc-lowpower GATE_CORNER=slow|fast
#   GATE_SPEF=SPEF openroad -exit scripts/macro_gate_timing.tcl
# Timing of the SRAM clock gates at one corner on sign-off's parasitics: the
# setup and hold slack at each gate's enable, the slew at each macro clock
# pin, and the worst hold slack at each macro's inputs.
source [file join $::env(FLOW_DIR) settings.tcl]
set corner $::env(GATE_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]
define_corners $corner
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $logic_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
foreach vt $logic_vts {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_def $result_dir/final.def
set ::clock_tree_built 1
read_sdc $constraint_dir/rdc_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(GATE_SPEF)

# GATES
set gates [get_cells -hierarchical -filter "ref_name == ICGx8DC_ASAP7_75t_L"]
if {[llength $gates] != 26} {
  puts "macro_gate_timing: [llength $gates] macro clock gates found instead of 26"
  exit 1
}
puts [format "%-56s %9s %9s %9s" "gate ($corner)" "setup ENA" "hold ENA" "pin slew"]
set worst_setup 1e9
set worst_slew 0
foreach gate $gates {
  set name [get_full_name $gate]
  set enable [get_pins $name/ENA]
  set setup [get_property $enable slack_max]
  set hold [get_property $enable slack_min]
  set slew 0
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $load slew_max])}]
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_slew [expr {max($worst_slew, $slew)}]
  puts [format "%-56s %9.1f %9.1f %9.1f" $name $setup $hold $slew]
}
puts [format "macro_gate_timing: %s worst enable setup %.1f ps, worst macro clock pin slew %.1f ps" $corner $worst_setup $worst_slew]

# MACRO INPUT HOLD
set worst_hold 1e9
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
if {[llength $macros] != 21} {
  puts "macro_gate_timing: [llength $macros] macros found instead of 21"
  exit 1
}
foreach macro $macros {
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set slack 1e9
  foreach pin $inputs {
    set value [get_property $pin slack_min]
    if {$value ne "" && $value < 1e20 && $value < $slack} {
      set slack $value
    }
  }
  if {$slack >= 1e9} {
    puts "macro_gate_timing: no hold check at the inputs of [get_full_name $macro]"
    exit 1
  }
  set worst_hold [expr {min($worst_hold, $slack)}]
  puts [format "%-56s hold at inputs %8.1f" [get_full_name $macro] $slack]
}
puts [format "macro_gate_timing: %s worst hold at macro inputs %.1f ps" $corner $worst_hold]
