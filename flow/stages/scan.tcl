source [file join $::env(FLOW_DIR) settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $result_dir/2_floorplan.odb
read_sdc $constraint_dir/rdc_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# Each plain flop is rebuilt as the scan flop of the same drive and Vt under
# its own name, so that the netlist still pairs with the RTL by register name.
# The reset synchronizers use the only flop with an asynchronous reset, which
# has no scan twin, and stay as they are.
set swap_masters [dict create]
foreach {plain scan} $scan_swap {
  foreach vt $logic_vts {
    dict set swap_masters ${plain}_ASAP7_75t_$vt [$db findMaster ${scan}_ASAP7_75t_$vt]
  }
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $swap_masters $master_name]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [dict get $swap_masters $master_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
puts "scan: $swapped flops swapped"

# FIRST PLACEMENT
global_placement -density $place_density

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches back to, through
# the clock gates.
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

set domain_flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $port]} {
    error "scan: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $port [list $x $y $inst]
}

# CHAINS BY LOCATION
# Each band of flops is threaded from west to east.
proc is_sync_first {inst} {
  global sync_first_stage
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $sync_first_stage {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A layout with a lockup latch balances the chains over both domains. Chains
# 0 to 14 take bands of clk flops from south to north; chain 15 takes the
# northern rest of them and then every pclk flop, behind a lockup latch on the
# clk side, so that the pclk flops capture in shift what the last clk flop
# held before its edge. Without one, as in release 1.0, the clk flops fill
# chains 0 to 14 and chain 15 holds the pclk flops alone.
set chains [dict create]
set clk_flops [lsort -real -index 1 [dict get $domain_flops clk]]
set pclk_flops [lsort -real -index 0 [dict get $domain_flops pclk]]
set pclk_segment [lmap flop $pclk_flops {lindex $flop 2}]
if {[info exists lockup_latch]} {
  set per_chain [expr {int(ceil(([llength $clk_flops] + [llength $pclk_flops]) / double($scan_chains)))}]
} else {
  set per_chain [expr {int(ceil([llength $clk_flops] / double($scan_chains - 1)))}]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  if {$chain == $scan_pclk_chain} {
    set band [lrange $clk_flops [expr {$chain * $per_chain}] end]
  }
  dict set chains $chain [lmap flop [lsort -real -index 0 $band] {lindex $flop 2}]
}

proc connect_input {bterm_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $bterm_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $bterm_name]
    $bterm connect $net
  }
  return $net
}

dict for {chain flops} $chains {
  # A chain never ends on the first stage of a synchronizer: such a flop
  # moves to the head of its chain, or of the pclk segment.
  set segment {}
  if {$chain == $scan_pclk_chain} {
    set segment $pclk_segment
    set last [lindex $segment end]
    if {[is_sync_first $last]} {
      set segment [linsert [lrange $segment 0 end-1] 0 $last]
    }
  } else {
    set last [lindex $flops end]
    if {[is_sync_first $last]} {
      set flops [linsert [lrange $flops 0 end-1] 0 $last]
    }
  }
  if {[llength $flops] + [llength $segment] > $scan_max_length} {
    error "scan: chain $chain has [expr {[llength $flops] + [llength $segment]}] flops"
  }

  set previous [connect_input "scan_in\[$chain\]"]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # LOCKUP LATCH
  # Transparent while the clock of the last clk flop is low, it holds that
  # flop's value through the shared shift edge.
  if {[llength $segment] && [info exists lockup_latch]} {
    set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] scan_lockup_$chain]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[[lindex $flops end] findITerm CLK] getNet]
    set previous [odb::dbNet_create $block scan_lockup_net_$chain]
    [$latch findITerm Q] connect $previous
    set group [[lindex $flops end] getGroup]
    if {$group ne "NULL"} {
      $group addInst $latch
    }
    lassign [[lindex $flops end] getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
  }
  foreach flop $segment {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set flops [concat $flops $segment]

  # The RTL ends each chain on a gate that holds its scan output low outside
  # test mode; its chain input is tied low until now.
  set gate [$block findInst "g_scan_out\\\[$chain\\\].u_gate.u_and"]
  if {$gate eq "NULL"} {
    error "scan: no output gate for chain $chain"
  }
  set tie_net [[$gate findITerm A] getNet]
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $chain has [llength $flops] flops"
}

write_db $result_dir/3_1_scan.odb
write_def $result_dir/3_1_scan.def
