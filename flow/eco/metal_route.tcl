source [file join [file dirname [info script]] .. rdc settings.tcl]
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $logic_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}

# Every wire but those of the changed nets is a special wire here, which the
# router neither moves nor routes.
read_def $::env(ECO_SCRATCH)
set_routing_layers -signal $::env(ECO_LAYERS)
global_route
detailed_route -output_drc $::env(ECO_DRC)
write_def $::env(ECO_ROUTED)
