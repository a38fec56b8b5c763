source [file join [file dirname [info script]] .. rdc settings.tcl]
source [file join [file dirname [info script]] .. stages corners.tcl]
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc -mode func $constraint_dir/rdc_func.sdc
set_propagated_clock [all_clocks]
read_sdc -mode shift $constraint_dir/rdc_shift.sdc
dict for {corner files} $corner_libraries {
  define_scene shift_$corner -mode shift -liberty $files
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
aim_at_signoff

set block [ord::get_db_block]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco12: no cell $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco12: $inst_name has no pin $pin"
  }
  return [$iterm getNet]
}

# A tapped net is named as in the 1.1 netlist, and its driver is checked, so
# that a 1.1 database other than the signed-off one stops the stage.
proc tapped_net {name driver pin master} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco12: no net $name"
  }
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    error "eco12: net $name has no driver"
  }
  set inst [$output getInst]
  set found "[string map {\\ {}} [$inst getName]]/[[$output getMTerm] getName] [[$inst getMaster] getName]"
  if {$found ne "$driver/$pin $master"} {
    error "eco12: net $name is driven by $found, not $driver/$pin $master"
  }
  return $net
}

# START STATE
# Every cell keeps its place and status; the change is made in metal.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status $inst [$inst getPlacementStatus]
}
puts "eco12: start layout has [llength [$block getInsts]] cells"

# TAPPED NETS
# Nets of the 1.1 layout that the change reads.
set result_valid_n [tapped_net _008959_ {u_relock.result_valid$_SDFF_PP0_} QN SDFHx1_ASAP7_75t_R]
set rec_end_n      [tapped_net _008980_ {u_relock.rec_end$_SDFF_PP0_} QN SDFHx1_ASAP7_75t_R]
set wdata5         [tapped_net _013284_ _059056_ Y INVx2_ASAP7_75t_R]
set status_write_n [tapped_net eco_034962 eco_078838 Y OR2x2_ASAP7_75t_R]
set core_running   [tapped_net net3867 rebuffer3867 Y BUFx5_ASAP7_75t_R]
set read_enable    [tapped_net _039651_ _083105_ Y INVx1_ASAP7_75t_L]
set status_address [tapped_net _013100_ _058906_ Y AND2x2_ASAP7_75t_L]
set read5_old_n    [tapped_net _039710_ _083164_ Y OA211x2_ASAP7_75t_L]
set id_read_n      [tapped_net eco_034854 eco_078730 Y OR2x2_ASAP7_75t_R]

# Pins whose nets the change replaces: the ID term of read data bit 4 and
# the old read value of bit 5.
set bit4_id_pin [[find_inst eco_078758] findITerm D]
set bit5_value_pin [[find_inst _083165_] findITerm A2]
if {[$bit4_id_pin getNet] ne $id_read_n || [$bit5_value_pin getNet] ne $read5_old_n} {
  error "eco12: the read data cones of bits 4 and 5 are not those of the 1.1 layout"
}

# NEW REGISTER PLACE IN CLOCK AND SCAN
# The spare flop takes the clock leaf, the scan enable and the chain place
# of the nearest register on the clk tree: it joins the chain just ahead of
# that register.
set flop [find_inst spare_regs_sdfh_0]
lassign [$flop getLocation] flop_x flop_y
set nearest ""
set nearest_distance 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match clknet_leaf_*_clk [$clock getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
set leaf [[$nearest findITerm CLK] getNet]
set scan_enable [[$nearest findITerm SE] getNet]
set chain_in [[$nearest findITerm SI] getNet]
set nearest_name [string map {\\ {}} [$nearest getName]]
puts "eco12: [$flop getName] on [$leaf getName], in the chain ahead of $nearest_name, [expr {$nearest_distance / 1000.0}] um away"

# TOUCHED PATHS
# Setup and hold slack, in ps, at the data pins of the changed and new
# registers and at the scan inputs of the new register and of the one it
# joins the chain ahead of.
proc pin_slack {inst_name pin} {
  set escaped [db_name [string map {\\ {}} $inst_name]]
  set pins [get_pins -quiet "[string map {\\ \\\\} $escaped]/$pin"]
  if {[llength $pins] == 0} {
    return {}
  }
  return [list [get_property $pins slack_max] [get_property $pins slack_min]]
}

# The functional constraints time the scan inputs too, because the check
# arcs of a scan flop hold whatever its enable is. Shift mode is left to the
# sign-off.
proc report_touched {title points} {
  set worst {}
  foreach {name pin} $points {
    set slack [pin_slack $name $pin]
    if {$slack eq {}} {
      continue
    }
    lassign $slack setup hold
    puts [format "eco12: %s %s/%s setup %.1f hold %.1f" $title [string map {\\ {}} $name] $pin $setup $hold]
    foreach value $slack {
      if {$worst eq {} || $value < $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# The drivers of the tapped nets stand for the paths to their old loads,
# which the new branches load more.
proc driver_points {nets} {
  set points {}
  foreach net $nets {
    set output [$net getFirstOutput]
    lappend points [string map {\\ {}} [[$output getInst] getName]] [[$output getMTerm] getName]
  }
  return $points
}

set touched_points [list \
  {u_regs.bus_rdata[4]$_DFFE_PP_} D {u_regs.bus_rdata[5]$_DFFE_PP_} D \
  $nearest_name SI spare_regs_sdfh_0 D spare_regs_sdfh_0 SI]
lappend touched_points {*}[driver_points [list $result_valid_n $rec_end_n $wdata5 $status_write_n \
  $core_running $read_enable $status_address $read5_old_n $id_read_n $chain_in]]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_touched before $touched_points

# SPARE CELLS
# Each used input leaves the set's tie net for the net it reads. Inputs not
# named keep their tie.
proc make_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco12: net $name exists"
  }
  return $net
}

set changed_nets [list [pin_net spare_regs_tie L] [pin_net spare_relock_tie L]]
proc rewire {inst_name pin net} {
  global changed_nets
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[lsearch -exact $changed_nets $old] < 0} {
      lappend changed_nets $old
    }
  }
  $iterm connect $net
  if {[lsearch -exact $changed_nets $net] < 0} {
    lappend changed_nets $net
  }
}

# ID.REV 2: bit 4 of ID reads 0, so the ID term of read data bit 4 becomes a
# constant 1 from a spare inverter whose input stays tied low.
set id_bit4_one [make_net eco12_id_bit4_one]
rewire spare_regs_inv_0 Y $id_bit4_one
rewire eco_078758 D $id_bit4_one

# STATUS.ABORTED register. Its next state is
# core_running & (set | (aborted & ~clear)), with set = rec_end & ~result_valid
# and clear = status_write & wdata[5]. The complement of set is made in the
# relock set, beside the two relock registers it reads, and the OAI22 of the
# register set gives set | (aborted & ~clear).
set aborted_n [make_net eco12_aborted_n]
set rec_end [make_net eco12_rec_end]
set abort_end_n [make_net eco12_abort_end_n]
set wdata5_n [make_net eco12_wdata5_n]
set aborted_clear [make_net eco12_aborted_clear]
set aborted_hold [make_net eco12_aborted_hold]
set aborted_next [make_net eco12_aborted_next]
rewire spare_relock_inv_0 A $rec_end_n
rewire spare_relock_inv_0 Y $rec_end
rewire spare_relock_nand2_0 A $rec_end
rewire spare_relock_nand2_0 B $result_valid_n
rewire spare_relock_nand2_0 Y $abort_end_n
rewire spare_regs_inv_1 A $wdata5
rewire spare_regs_inv_1 Y $wdata5_n
rewire spare_regs_aoi22_0 A1 $wdata5_n
rewire spare_regs_aoi22_0 A2 $wdata5_n
rewire spare_regs_aoi22_0 B1 $status_write_n
rewire spare_regs_aoi22_0 B2 $status_write_n
rewire spare_regs_aoi22_0 Y $aborted_clear
rewire spare_regs_oai22_0 A1 $abort_end_n
rewire spare_regs_oai22_0 A2 $abort_end_n
rewire spare_regs_oai22_0 B1 $aborted_n
rewire spare_regs_oai22_0 B2 $aborted_clear
rewire spare_regs_oai22_0 Y $aborted_hold
rewire spare_regs_ao22_0 A1 $core_running
rewire spare_regs_ao22_0 A2 $aborted_hold
rewire spare_regs_ao22_0 Y $aborted_next
rewire spare_regs_sdfh_0 D $aborted_next
rewire spare_regs_sdfh_0 CLK $leaf
rewire spare_regs_sdfh_0 SE $scan_enable
rewire spare_regs_sdfh_0 SI $chain_in
rewire spare_regs_sdfh_0 QN $aborted_n
rewire $nearest_name SI $aborted_n

# Read data bit 5: ID bit 5 reads 1 and STATUS bit 5 reads ABORTED. The old
# value's complement is ANDed with the ID term taken from bit 4 and with the
# complement of the STATUS term.
set status_read_n [make_net eco12_status_read_n]
set aborted_read [make_net eco12_aborted_read]
set read5_or_id_n [make_net eco12_read5_or_id]
set read5_new_n [make_net eco12_read5_n]
rewire spare_regs_nand2_0 A $read_enable
rewire spare_regs_nand2_0 B $status_address
rewire spare_regs_nand2_0 Y $status_read_n
rewire spare_regs_nor2_0 A $aborted_n
rewire spare_regs_nor2_0 B $status_read_n
rewire spare_regs_nor2_0 Y $aborted_read
rewire spare_regs_nand2_1 A $read5_old_n
rewire spare_regs_nand2_1 B $id_read_n
rewire spare_regs_nand2_1 Y $read5_or_id_n
rewire spare_regs_nor2_1 A $read5_or_id_n
rewire spare_regs_nor2_1 B $aborted_read
rewire spare_regs_nor2_1 Y $read5_new_n
rewire _083165_ A2 $read5_new_n

set changed_names [lmap net $changed_nets {$net getName}]
puts "eco12: [llength $changed_nets] nets changed: [join $changed_names { }]"

# HAND-OVER TO THE HELD ROUTE
# The router's edit session joins a new pin to its net where the net runs,
# on M4 or M5 for the long ones, and reroutes a net whole once its layers
# are limited. The change is therefore routed in a scratch layout in which
# every other wire is held (scripts/held_route.py): this stage writes the
# edited layout with the 1.1 wires, the changed nets' pins and the points
# whose slack the last stage reports again.
set out [open $result_dir/pins.txt w]
foreach net $changed_nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    puts $out "[$net getName]\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\t[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
set out [open $result_dir/touched.txt w]
foreach {name pin} $touched_points {
  puts $out "$name\t$pin"
}
close $out
write_def $result_dir/edited.def
