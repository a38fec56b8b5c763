source [file join $::env(FLOW_DIR) settings.tcl]
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $logic_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_def $result_dir/3_place.def

# Cells and macros only: the supply mesh would hide the placement.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
save_image -width 1600 [file normalize $result_dir/3_place.jpg]
