# Router commands of its own for the metal-only ECO stage.

# Opens a session of edits on a routed design.
proc open_edits {} {
  follow_edits
}

# Routes the changed nets in detail and times the result on extracted wires.
# The nets named are held to the given layers; a net that already has wires
# keeps them and is only joined to its new pins.
proc route_changed_nets {names layers rules} {
  set_net_routing -layers $layers $names
  return [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
}
