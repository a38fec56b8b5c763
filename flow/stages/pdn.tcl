source [file join $::env(FLOW_DIR) settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $result_dir/2_1_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and the mesh on M8 and M9, whose
# straps are the block's supply pins. M6 and M8 both run east-west, so short
# M7 straps under the M9 straps join them; M7 is otherwise left to signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $mesh_m8 M9 $mesh_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut arrays on V6 and V8 break the via spacing rules, so their
# cuts are pitched apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ERASURE MAPS
# Each map carries a grid of its own in place of the core straps on M5 and M7:
# M5 straps at half the core pitch that keep clear of the pin edge, and M7
# straps that take the current straight up to the M8 mesh. The core straps
# are cut back over the pin-side keep-out, so that no strap or via lands
# beside the pins. Offsets count from the west edge of a map, so each
# orientation gets a grid of its own.
proc master_width {name} {
  return [expr {[[[ord::get_db] findMaster $name] getWidth] / double([[ord::get_db_block] getDefUnits])}]
}
proc macro_offset {strap orient width} {
  set span [expr {[dict get $strap pitch] * ([dict get $strap count] - 1) + 2 * [dict get $strap width] + [dict get $strap spacing]}]
  return [expr {$orient eq "R0" ? [dict get $strap edge] : $width - [dict get $strap edge] - $span}]
}
set map_width [master_width $map_master]
foreach {orient halo} [list R0 [list $map_pin_keepout 0 $macro_halo 0] MY [list $macro_halo 0 $map_pin_keepout 0]] {
  define_pdn_grid -name maps_$orient -macro -cells $map_master -orient $orient -voltage_domains CORE -halo $halo
  foreach {layer strap} [list M5 $map_m5 M7 $map_m7] {
    add_pdn_stripe -grid maps_$orient -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
      -pitch [dict get $strap pitch] -offset [macro_offset $strap $orient $map_width] -number_of_straps [expr {2 * [dict get $strap count]}]
  }
  add_pdn_connect -grid maps_$orient -layers {M4 M5}
  add_pdn_connect -grid maps_$orient -layers {M5 M6}
  add_pdn_connect -grid maps_$orient -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid maps_$orient -layers {M7 M8}
}

# BANKS
# The core M5 straps run over the banks and pick up their M4 supply bars. A
# bank has one or two core M5 pairs and may fall between the core M7 straps,
# so each bank gets two M7 pairs of its own that join the M6 straps to the M8
# mesh. They count from the pin edge like the map straps.
set bank_width [master_width $bank_master]
foreach orient {R0 MY} {
  define_pdn_grid -name banks_$orient -macro -cells $bank_master -orient $orient -voltage_domains CORE -halo $macro_halo
  add_pdn_stripe -grid banks_$orient -layer M7 -width [dict get $bank_m7 width] -spacing [dict get $bank_m7 spacing] \
    -pitch [dict get $bank_m7 pitch] -offset [macro_offset $bank_m7 $orient $bank_width] -number_of_straps [expr {2 * [dict get $bank_m7 count]}]
  add_pdn_connect -grid banks_$orient -layers {M4 M5}
  add_pdn_connect -grid banks_$orient -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid banks_$orient -layers {M7 M8}
}

# SNAPSHOT MEMORY
define_pdn_grid -name snapshot -macro -cells $snapshot_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid snapshot -layers {M4 M5}

pdngen

write_db $result_dir/2_floorplan.odb
write_def $result_dir/2_floorplan.def
