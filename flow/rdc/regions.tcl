# Soft blockages at the open end of every channel keep the placer from
# packing the mouths, where the channel wires turn into the core.
proc mouth {x0 x1 y} {
  global mouth_depth block
  set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu [expr {$y - $mouth_depth}]] [to_dbu $x1] [to_dbu [expr {$y + $mouth_depth}]]]
  $blockage setSoft
}
foreach cluster {0 1 2 3} {
  set y [expr {$cluster < 2 ? $band_y0 : $band_y1}]
  foreach slot {0 2} {
    set x0 [expr {[dict get $cluster_x $cluster] + [lindex $bank_offsets $slot] + $macro_width}]
    mouth $x0 [expr {$x0 + $bank_channel}] $y
  }
}
foreach x0 [list [expr {$east_x + $macro_width}] [expr {$east_x + 3 * $macro_width + $map_gap}]] {
  mouth $x0 [expr {$x0 + $map_gap}] $map_y
  mouth $x0 [expr {$x0 + $map_gap}] [expr {$map_y + $map_height}]
}

# REGIONS
set column_x0 [expr {$core_x0 + $cluster_width}]
set column_x1 [expr {$core_x1 - $cluster_width}]
set south_y1 [expr {$core_y0 + $south_slot_height}]
set region_boxes [dict create \
  west   [list [list $core_x0 $band_y0 $west_x1 $band_y1]] \
  east   [list [list $east_x $band_y0 $core_x1 $band_y1]] \
  south  [list [list $column_x0 $core_y0 $column_x1 $south_y1]] \
  centre [list \
    [list $west_x1 $band_y0 $column_x0 $band_y1] \
    [list $column_x0 $south_y1 $column_x1 $core_y1]]]
