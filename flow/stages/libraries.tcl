# TECHNOLOGY AND CELLS
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $logic_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}

# SLOW CORNER
foreach vt $logic_vts {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
