# Usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
foreach vt {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
# The parity derivative names its own bank macro in SYNTH_MACROS.
set macros {fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}
if {[info exists ::env(SYNTH_MACROS)]} {
  set macros $::env(SYNTH_MACROS)
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Every flop must have a scan twin of the same function, so the flops that
# have none are barred and the scan flops are left for the swap in layout.
# DFFASRHQNx1 stays usable because the reset synchronizers need it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# DESIGN
read_rtl -top rdc {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file
# The scan output gates carry a constant until the chains are stitched.
set_dont_touch [get_cells -hierarchical {*u_gate.u_and}]
# The reset bypass is kept so that the raw reset pin stays behind scan_mode.
set_dont_touch [get_cells -hierarchical {*u_bypass}]
synthesize -stages $out_dir/synth_stages
report_results
write_netlist $out_dir/synth.v

report_design_area
