# SLOW AND FAST CORNERS
# Setup is judged at the slow corner and hold at both, so every stage after
# placement repairs with both loaded. The SRAM views are typical only and serve
# both corners under the derates of the SDC.
define_corners slow fast
set corner_libraries [dict create]
foreach {corner tag} {slow SS fast FF} {
  foreach vt $logic_vts {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set files [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]
      read_liberty -corner $corner $files
      dict lappend corner_libraries $corner {*}$files
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
    dict lappend corner_libraries $corner $lib_dir/$macro.lib
  }
}
